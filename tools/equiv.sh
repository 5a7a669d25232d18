#!/bin/bash
set -euo pipefail

top=$1
netlist=$2
folder=$3
boxes=$4
shift 4

# WORK FOLDER
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
stages=$(dirname "$(realpath "$netlist")")/stages
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# LIBRARIES
kit=$PDK_ROOT/sky130A/libs.ref
libs=("$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    libs+=("$kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib")
done

# SCAN
# A netlist with scan cells is compared in functional mode, with the chain outputs taken off both sides.
scan=no
if grep -q 'sky130_fd_sc_hd__sdf' "$netlist"; then
    scan=yes
fi

# REFERENCE
ref_options=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for box in $boxes; do
    ref_options+=(--blackbox "$box")
done
if [ $scan = yes ]; then
    ref_options+=(--remove-port scan_out)
fi
gatesyn ref "${ref_options[@]}" "$@" > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

# CANDIDATE
if [ $scan = yes ]; then
    python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M).start()
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(";")
header = re.sub(r",?\s*\\?scan_out\b\s*(?=[,)])", "", module[:header_end])
body = re.sub(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*\\?scan_out\b)", r"wire\1", module[header_end:])
open(target, "w").write(text[:start] + header + body + text[end:])
EOF
else
    cp "$netlist" "$work/in/net.v"
fi
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
fi

# GATE COPIES
# Copies of a clock gate are folded into the gate they were copied from, after a check that each takes
# the same enable and test enable, so the netlist has the RTL's gates and is compared register by
# register. Compared from the reset with the copies standing, the lane's run found no relation in 1,573 s.
# Where repair gave a copy's enable a logic copy of its own, the fold refuses, and the netlist is compared
# as it stands from the reset that the interface specification sets, three cycles of rst_n at 0, since the
# copies' latches can power up apart.
mode=replace
if grep -q 'sky130_fd_sc_hd__sdlclkp_[0-9] .*_clone[0-9]' "$work/in/net.v"; then
    if python3 scripts/fold_gate_copies.py "$work/in/net.v" "$work/in/folded.v" > "$work/fold.log" 2>&1; then
        mv "$work/in/folded.v" "$work/in/net.v"
    else
        mode=reset
    fi
    cat "$work/fold.log"
fi

# FUNCTIONAL MODE
# The reset bypass is a gate before the clear pins in both designs, which the pulse rule refuses, so the
# comparison holds the functional mode that the specification defines. Scan and bypass are left to the
# scan shift simulation.
constants=""
if grep -q '^\s*input\s*test_mode\s*;' "$work/in/ref.v"; then
    constants+="test_mode: 0, "
fi
if [ $scan = yes ]; then
    constants+="scan_en: 0, "
fi

# JOB
# An x that the RTL leaves open may take any value in the netlist.
golden_x=free
if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
lib_list=$(printf "'%s', " "${libs[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${lib_list%, }]"
    echo "mode: $mode"
    if [ $mode = reset ]; then
        echo "reset: {rst_n: 0}"
        echo "reset_cycles: 3"
    fi
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    if [ -d "$work/in/stages" ]; then
        echo "hints: ['in/stages']"
    fi
    if [ -n "$constants" ]; then
        echo "constants: {${constants%, }}"
    fi
    # The scan lock-up latches sit only on the chains, which scan_en at 0 cuts from every
    # functional register, so the pulse rule has nothing to judge; glitches are left unchecked.
    if grep -q 'sky130_fd_sc_hd__dlxtn' "$work/in/net.v"; then
        echo "control_rule: off"
    fi
    echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# RUN
# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd "$work"
status=0
eqcheck --config job.yaml > run.out 2>&1 || status=$?
grep 'Verdict' run.out || tail -n 20 run.out
exit $status
