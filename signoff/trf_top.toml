include = "signoff/trf_top.limits.toml"
design = "designs/trf_top.json"

[files]
synth = "build/trf_top/synth.v"
def = "build/trf_top/final.def"
gds = "build/trf_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trf_top.shift.sdc"]

# SRAM PINS
[[timing.macro_pin]]
name = ["u_*bank*.u_macro/addr0*", "u_*bank*.u_macro/addr1*", "u_*bank*.u_macro/wmask0*"]
reason = "the SRAMs' Liberty limits address and mask slew to 0.04 ns, which no cell meets. The SDC holds every net to 0.5 ns, the limit of their other inputs"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously at the pin and is released on clk by the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in func, so scan_in reaches only scan data pins, whose mux selects the functional input; the func constraints leave its setup untimed for that reason, and shift times it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_lane*"]
reason = "a lock-up latch follows each lane's scan output at the top; it is open while the clock is low, so it holds the lane's bit through the high phase and the top's segment takes it at the next rising edge"

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/trf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/trf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "trf_lane"
lef = "build/trf_lane/views/trf_lane.lef"
gds = "build/trf_lane/final.gds"
lib = { slow = "build/trf_lane/views/trf_lane.ss_100C_1v60.lib", typical = "build/trf_lane/views/trf_lane.tt_025C_1v80.lib", fast = "build/trf_lane/views/trf_lane.ff_n40C_1v95.lib" }

# CLOCK GATE CHECK
# The bench of the design file sees only the ports. This one adds a checker bound to every clock gate
# cell, which fails a run when a gated clock rises in a cycle whose enable is low. Every run holds
# scan_en at 0, so each cycle is a func cycle.
[[extra_bench]]
top = "trf_tb"
files = ["tb/trf_tb.sv", "tb/trf_gate_check.sv"]
plusargs = ["+test=random"]

# CLOCK GATE DUTY CHECK
# A checker bound to every clock gate cell holds each gate's enable to its ceiling in the workload
# run, from the table that make duty-limits writes, so a mutant that only widens an enable fails the
# run.
[[extra_bench]]
top = "trf_tb"
files = ["tb/trf_tb.sv", "tests/power/trf_duty_check.sv"]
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

[[coverage.exclude]]
module = "trf_config"
text = ["if (echo_ready) begin"]
reason = "the barrier holds a configuration packet until the output stage is empty, and nothing else enters it before the echo, so the echo is never offered while the output stage is full"

# POWER
# A guard against regression, set before release 1.6's first layout: the
# block's workload power, with the lanes at their own runs' figures, the
# SRAMs at their typical Liberty (an estimate) and the 5 mW that the limits
# add to each, at most 127.1 mW, release 1.5's 126.88 mW with the budget of
# 0.05 mW a lane that release 1.6's clock balance is given. Release 1.5's
# target of 124.0 mW stays missed (README, Open).
[[goal]]
figure = "power_mw"
max = 127.1

# MARGIN
# Release 1.6's target: setup at the slow corner at least 0.25 ns, against
# release 1.5's +0.066 ns on the rst_n path.
[[goal]]
figure = "setup_slack_ns"
min = 0.25

# OUTLINE
# Release 1.3's die, 2549.32 x 2211.36 um, from the lane at 60% starting
# utilization.
[[goal]]
figure = "die_area_um2"
max = 5660000
