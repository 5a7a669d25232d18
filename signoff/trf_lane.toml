include = ["signoff/trf_lane.limits.toml", "signoff/trf_lane.$feed.toml"]
design = "designs/trf_lane.json"

# FEED POINTS
# The top feeds each placed lane only at the strap pieces under its own met5
# straps: the upright lanes' set by default, the mirrored lanes' with
# -D feed=mirrored (scripts/feed_points.py writes both from the routed lane
# and top; make feed-check compares them).
[vars]
feed = "upright"

[files]
synth = "build/trf_lane/synth.v"
def = "build/trf_lane/final.def"
gds = "build/trf_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trf_lane.shift.sdc"]

# PORT BUDGETS
# Every port but clk, rst_n and scan_en runs register to register across the boundary, and the top's side
# takes 60% of the period. rst_n comes from the top's driving register or its bypass, with 40% outside,
# so the lane keeps the rest for its reset tree.
[[timing.port]]
name = "rst_n"
input_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# UNREAD PORT BITS
[[allow]]
what = "unread_input"
names = ["wgt_rd_data[16]", "wgt_rd_data[17]", "wgt_rd_data[18]", "wgt_rd_data[19]", "wgt_rd_data[20]", "wgt_rd_data[21]", "wgt_rd_data[22]", "wgt_rd_data[23]", "wgt_rd_data[24]", "wgt_rd_data[25]", "wgt_rd_data[26]", "wgt_rd_data[27]", "wgt_rd_data[28]", "wgt_rd_data[29]", "wgt_rd_data[30]", "wgt_rd_data[31]"]
reason = "a weight word carries the weight in bits 15:0, and bits 31:16 of the weight bank are not used"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# MACROS OF THE BENCH
# The lane is tested where it stands, so the top's SRAMs run from their models.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# CLOCK GATE CHECK
# The bench of the design file sees only the ports. This one adds a checker bound to every clock gate
# cell, which fails a run when a gated clock rises in a cycle whose enable is low. Every run holds
# scan_en at 0, so each cycle is a func cycle.
[[extra_bench]]
top = "trf_tb"
files = ["rtl/trf_skid_buffer.sv", "rtl/trf_reset_sync.sv", "rtl/trf_sram_512x32.sv", "rtl/trf_sram_256x32.sv",
         "rtl/trf_input.sv", "rtl/trf_dispatch.sv", "rtl/trf_config.sv", "rtl/trf_bank_if.sv",
         "rtl/trf_collector.sv", "rtl/trf_top.sv", "tb/trf_tb.sv", "tb/trf_gate_check.sv"]
plusargs = ["+test=random"]

# CLOCK GATE DUTY CHECK
# A second checker bound to every clock gate cell holds each gate's enable to its ceiling in the
# workload run, from the table that make duty-limits writes, so a mutant that only widens an enable
# fails the run.
[[extra_bench]]
top = "trf_tb"
files = ["rtl/trf_skid_buffer.sv", "rtl/trf_reset_sync.sv", "rtl/trf_sram_512x32.sv", "rtl/trf_sram_256x32.sv",
         "rtl/trf_input.sv", "rtl/trf_dispatch.sv", "rtl/trf_config.sv", "rtl/trf_bank_if.sv",
         "rtl/trf_collector.sv", "rtl/trf_top.sv", "tb/trf_tb.sv", "tests/power/trf_duty_check.sv"]
plusargs = ["+test=workload"]

# COVERAGE
[[coverage.exclude]]
module = "trf_lane_ctrl"
text = ["if (sum_chi2[39]) begin"]
reason = "every chi-square term is wu times u with wu of the sign of u, at most 2^34, so sixteen terms stay below 2^39 and the sum is never negative"

[[coverage.exclude]]
module = "trf_lane_ctrl"
text = ["if (sum_weight[39:21] != 0) begin"]
reason = "the weight sum of sixteen 16-bit weights is below 2^20, so the output never saturates"

[[coverage.exclude]]
module = "trf_lane_ctrl"
text = ["hit_count <= hit_word[23:20] > 4'd8"]
reason = "the parser stores at most eight hits, so the hits-stored field of a slot's context word never exceeds 8"

# POWER
# Guards against regression, set before release 1.6's first layout. Release
# 1.5 signed off the lane at 14.785 mW with 3.671 mW in its clock tree;
# release 1.6 balances the tree again with shorter leaves, which add
# drivers, and is given a budget of 0.05 mW a lane for it: the tree at most
# 3.72 mW and the lane at most 14.85 mW (bench run test=workload, func,
# typical corner). Release 1.5's targets of 3.0 and 14.0 mW stay missed
# (README, Open).
[[goal]]
figure = "clock_power_mw"
max = 3.72

[[goal]]
figure = "power_mw"
max = 14.85

# CLOCK BALANCE AND MARGIN
# Release 1.6's targets: the lane's own clock skew (its registers' arrival
# spread at the slow corner) at most 0.20 ns, against release 1.5's 0.374
# ns, and setup at the slow corner at least 0.25 ns, against +0.160 ns.
[[goal]]
figure = "clock_skew_ns"
max = 0.20

[[goal]]
figure = "setup_slack_ns"
min = 0.25

# OUTLINE
# Release 1.3's 133 rows, 1223.60 x 372.64 um, at 60% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 456000
