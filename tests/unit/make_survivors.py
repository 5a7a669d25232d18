import os
import sys

# Copies of the RTL with the mutations that sign-off drew and the locked bench let through, and with the
# valid of the solver's second and third stages held at 1, which the stage check must also catch.
# Usage: python3 tests/unit/make_survivors.py OUTPUT_FOLDER
MUTATIONS = {
    # the lane's hit read enable never reset
    "reset/trf_lane_fetch.sv": ("rtl/trf_lane_fetch.sv", [
        ("      hit_rd_en <= 1'b0;\n", ""),
        ("      hit_rd_en <= issue;\n", ""),
        ("  always_ff @(posedge clk) begin\n    if (issue) begin\n",
         "  always_ff @(posedge clk) begin\n    hit_rd_en <= issue;\n    if (issue) begin\n"),
    ]),
    # the solver's first operand loaded at every edge of its clock
    "operand/trf_solver.sv": ("rtl/trf_solver.sv", [
        ("    if (op_valid) begin\n      x_operand <= x_next;\n",
         "    x_operand <= x_next;\n    if (op_valid) begin\n"),
    ]),
    # the sign test of A11 inverted where it sets the normalization shift of 17
    "diagonal/trf_solver.sv": ("rtl/trf_solver.sv", [
        ("        if (!diagonal[d][39] && (|(diagonal[d][38:21] >> k))) begin\n",
         "        if (((d == 1 && k == 17) ? diagonal[d][39] : !diagonal[d][39])"
         " && (|(diagonal[d][38:21] >> k))) begin\n"),
    ]),
    "stage2/trf_solver.sv": ("rtl/trf_solver.sv", [
        ("    if (stage1_valid) begin\n      base <= base_next;\n",
         "    if (1'b1) begin\n      base <= base_next;\n"),
    ]),
    "stage3/trf_solver.sv": ("rtl/trf_solver.sv", [
        ("    if (stage2_valid) begin\n      scaled_product <= product_shifted;\n",
         "    if (1'b1) begin\n      scaled_product <= product_shifted;\n"),
    ]),
}


def main(argv):
    folder = argv[1]
    for target, (source, edits) in MUTATIONS.items():
        text = open(source).read()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit("make_survivors: {} does not hold the text to change for {} once".format(source, target))
            text = text.replace(old, new)
        path = os.path.join(folder, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
