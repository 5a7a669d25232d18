SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk
include tools/pnr.mk
include flow/stamp.mk

# DESIGNS
json_list = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value))' $(1) $(2))

LANE_FILES := $(call json_list,designs/trf_lane.json,files)
TOP_FILES := $(call json_list,designs/trf_top.json,files)
BENCH_FILES := $(call json_list,designs/trf_top.json,bench files)
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("designs/trf_top.json"))["bench"]["plusargs"]))')
MODELS := $(wildcard tb/models/*.v)

LANE_SYNTH := build/trf_lane/synth.v
TOP_SYNTH := build/trf_top/synth.v

# The physical flow adds its stages and may name its own placed and final views.
include flow/flow.mk
include flow/views.mk
include flow/clock_power.mk
include scripts/scan_inputs.mk
include scripts/sram_hold.mk
include tests/power/power.mk
include tests/power/capture.mk

LANE_PLACED ?= build/trf_lane/placed.def
TOP_PLACED ?= build/trf_top/placed.def
# Both levels are taken to their GDS.
LANE_LAST_NETLIST ?= build/trf_lane/final.v
TOP_LAST_NETLIST ?= build/trf_top/final.v
FLOW_CI_TARGETS ?= gds-lane views-lane clock-power-lane clock-power-lane-bad gds-top check-floorplan check-floorplan-bad check-clock-far-tap check-clock-lane-late check-clock-shared-bad check-flow scan xcheck-gates check-scan-inputs check-scan-inputs-bad check-sram-hold check-sram-hold-bad views check-views check-views-bad
FLOW_SIGNOFF_TARGETS ?= $(FLOW_CI_TARGETS) check-clock-top flat-timing clock-insertion

# Each stage writes its netlist beside its database.
$(LANE_LAST_NETLIST): $(LANE_LAST_NETLIST:.v=.odb) ;
$(TOP_LAST_NETLIST): $(TOP_LAST_NETLIST:.v=.odb) ;

.PHONY: cases model-test sim synth-lane synth-top synth early bench mutants check-flow equiv equiv-lane equiv-top ci signoff

# MODEL
cases:
	python3 model/cases.py
	python3 tb/extra_cases.py

model-test:
	python3 model/selftest.py

# SIMULATION
# A run listed as sim/NAME in tb/pending is a known miss; a listed run that passes fails the target.
sim:
	mkdir -p build/sim
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; name=$${run//+/}; log=build/sim/$${name//[=,]/_}.log; \
	  if grep -q "^sim/$$name\s" tb/pending 2>/dev/null; then listed=yes; else listed=no; fi; \
	  if ( $(call sim_run,trf_tb,$(TOP_FILES) $(MODELS) $(BENCH_FILES),$$args,$$log) ); then \
	    if [ $$listed = yes ]; then echo "sim/$$name passes but stands in tb/pending"; failed=$$((failed + 1)); fi; \
	  elif [ $$listed = yes ]; then echo "sim/$$name is a listed miss"; \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed outside tb/pending"; test $$failed -eq 0

# SYNTHESIS
# Synthesis reads only the top, the files and the clocks of a design file, so
# its stamp covers those and not the bench's runs.
design_synth_keys = $(shell mkdir -p $(STAMP_DIR); python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(json.dumps({key: design.get(key) for key in ("top", "files", "inc", "clocks")}, sort_keys=True))' $(1) \
  > $(STAMP_DIR)/$(2).design; echo $(STAMP_DIR)/$(2).design)

LANE_SYNTH_STAMP := $(call content_stamp,synth-lane,$(call design_synth_keys,designs/trf_lane.json,trf_lane) $(LANE_FILES) constraints/trf_lane.func.sdc tools/synth.tcl tools/tools.mk)
TOP_SYNTH_STAMP := $(call content_stamp,synth-top,$(call design_synth_keys,designs/trf_top.json,trf_top) $(TOP_FILES) constraints/trf_top.func.sdc tools/synth.tcl tools/tools.mk)

$(LANE_SYNTH): $(LANE_SYNTH_STAMP)
	$(call synth_level,trf_lane,constraints/trf_lane.func.sdc,build/trf_lane,,$(LANE_FILES))

$(TOP_SYNTH): $(TOP_SYNTH_STAMP)
	$(call synth_level,trf_top,constraints/trf_top.func.sdc,build/trf_top,trf_lane,$(TOP_FILES))

synth-lane: $(LANE_SYNTH)
synth-top: $(TOP_SYNTH)
synth: synth-lane synth-top

# EARLY SIGN-OFF
# Each level is judged on its placed DEF once the flow has placed it, and on its netlist before that.
early: synth
	mkdir -p build/signoff-early
	signoff run signoff/trf_lane.toml --early $(if $(wildcard $(LANE_PLACED)),$(LANE_PLACED),$(LANE_SYNTH)) \
	  2>&1 | tee build/signoff-early/trf_lane.log; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/trf_top.toml --early $(if $(wildcard $(TOP_PLACED)),$(TOP_PLACED),$(TOP_SYNTH)) \
	  2>&1 | tee build/signoff-early/trf_top.log; test $${PIPESTATUS[0]} -eq 0

# BENCH SIGN-OFF
bench:
	mkdir -p build/signoff-bench
	signoff run signoff/trf_lane.toml --only lock,design,bench \
	  2>&1 | tee build/signoff-bench/trf_lane.log; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/trf_top.toml --only lock,design,bench \
	  2>&1 | tee build/signoff-bench/trf_top.log; test $${PIPESTATUS[0]} -eq 0

# MUTANTS
# The benches must catch the drawn mutants of each level; a survivor gets a better test.
mutants:
	mkdir -p build/signoff-mutants
	signoff run signoff/trf_lane.toml --only mutants -j 4 --out build/signoff-mutants/trf_lane \
	  2>&1 | tee build/signoff-mutants/trf_lane.log; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/trf_top.toml --only mutants -j 4 --out build/signoff-mutants/trf_top \
	  2>&1 | tee build/signoff-mutants/trf_top.log; test $${PIPESTATUS[0]} -eq 0

# EQUIVALENCE
equiv-lane: synth-lane $(LANE_LAST_NETLIST)
	$(call equiv_level,trf_lane,$(LANE_LAST_NETLIST),build/syn/equiv-trf_lane,,$(LANE_FILES))

equiv-top: synth-top $(TOP_LAST_NETLIST)
	$(call equiv_level,trf_top,$(TOP_LAST_NETLIST),build/syn/equiv-trf_top,trf_lane,$(TOP_FILES))

equiv: equiv-lane equiv-top

# A gate copy whose enable differs from its gate's must stop the fold that the equivalence runs on both
# levels' netlists. The first gate of the lane's netlist is given a copy beside it whose enable is the test
# enable, so that the case does not rest on the copies that the lane's tree makes (none in release 1.6,
# three in release 1.7).
fold-bad: $(LANE_LAST_NETLIST) scripts/fold_gate_copies.py
	mkdir -p build/fold-bad
	python3 -c "import re, sys; t = open(sys.argv[1]).read(); \
	  m = re.search(r'(sky130_fd_sc_hd__sdlclkp_\d+)\s+(\\\S+|\S+)\s*\((.*?)\);', t, re.S); \
	  b = re.sub(r'\.GCLK\([^)]*\)', '.GCLK(fold_bad_gclk)', re.sub(r'\.GATE\([^)]*\)', '.GATE(scan_en)', m.group(3))); \
	  c = '\n ' + m.group(1) + ' ' + m.group(2) + '_clone1 (' + b + ');'; open(sys.argv[2], 'w').write(t[:m.end()] + c + t[m.end():])" \
	  $(LANE_LAST_NETLIST) build/fold-bad/net.v
	@if python3 scripts/fold_gate_copies.py build/fold-bad/net.v build/fold-bad/folded.v > build/fold-bad/fold.log 2>&1; \
	  then echo "fold-bad: a copy with another enable was folded"; exit 1; fi
	grep -h 'takes GATE from scan_en' build/fold-bad/fold.log

# LANE SIZING
# The lane synthesized at every COLUMNS, for the sizing table of the plan; outside CI.
SIZING_COLUMNS := 1 2 3 4 5 6

sizing-%: export SYNTH_PARAMETERS = COLUMNS=$*
sizing-%:
	$(call synth_level,trf_lane,constraints/trf_lane.func.sdc,build/sizing/columns$*,,$(LANE_FILES))

sizing: $(addprefix sizing-,$(SIZING_COLUMNS))

# TABLE WRITE WINDOW
# Every table write select must fall inside a configuration packet's window, from its header to three
# cycles after its echo is taken, which the bench tracks at the ports. The check runs beside every bench
# run; window-bad shows it failing on a bench whose window closes early and on a forced select.
WINDOW_CHECK := tests/window/trf_window_check.sv

window:
	mkdir -p build/window
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; name=$${run//+/}; log=build/window/$${name//[=,]/_}.log; \
	  ( $(call sim_run,trf_tb --top trf_window_check,$(TOP_FILES) $(MODELS) $(BENCH_FILES) $(WINDOW_CHECK),$$args,$$log) ) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed the window check"; test $$failed -eq 0

window-bad:
	mkdir -p build/window/bad
	python3 tests/window/make_short.py tb/trf_tb.sv build/window/bad/trf_tb.sv
	@if ( $(call sim_run,trf_tb --top trf_window_check,$(TOP_FILES) $(MODELS) build/window/bad/trf_tb.sv $(WINDOW_CHECK),+test=config,build/window/bad/short.log) ) > /dev/null; \
	  then echo "window check passed a window that closes early"; exit 1; fi
	grep -q 'outside every configuration window' build/window/bad/short.log
	@if ( $(call sim_run,trf_tb --top trf_window_check --top trf_force_select,$(TOP_FILES) $(MODELS) $(BENCH_FILES) $(WINDOW_CHECK) tests/window/trf_force_select.sv,+test=random,build/window/bad/forced.log) ) > /dev/null; \
	  then echo "window check passed a forced table write"; exit 1; fi
	grep -q 'outside every configuration window' build/window/bad/forced.log
	@echo "window check fails on both bad inputs"

# CLOCK GATE CHECK
# In every cycle whose enable is low, each column clock gate must keep its clock low. The checker is
# bound to the clock gate cell beside the bench; gate-check-bad shows it failing on a cell model whose
# test enable is held at 1.
GATE_CHECK := tb/trf_gate_check.sv
GATE_BAD_MODELS := $(filter-out tb/models/sky130_fd_sc_hd__sdlclkp_4.v,$(MODELS)) tests/gate_check/sky130_fd_sc_hd__sdlclkp_4.v

gate-check:
	mkdir -p build/gate-check
	@$(call sim_run,trf_tb,$(TOP_FILES) $(MODELS) $(BENCH_FILES) $(GATE_CHECK),+test=random,build/gate-check/good.log)

gate-check-bad:
	mkdir -p build/gate-check/bad
	@if ( $(call sim_run,trf_tb,$(TOP_FILES) $(GATE_BAD_MODELS) $(BENCH_FILES) $(GATE_CHECK),+test=random,build/gate-check/bad/open.log) ) > /dev/null; \
	  then echo "clock gate check passed a gate whose test enable is held at 1"; exit 1; fi
	grep -q 'gated clock rose in a cycle whose enable is low' build/gate-check/bad/open.log
	@echo "clock gate check fails on a gate whose test enable is held at 1"

.PHONY: gate-check gate-check-bad

# FOUR-STATE RESET CHECK
.PHONY: sizing xcheck xcheck-lane xcheck-top xcheck-gates xcheck-gates-lane xcheck-gates-top

xcheck-lane:
	$(call xcheck_run,rtl,trf_lane_xcheck_tb,build/xcheck/trf_lane.log,$(LANE_FILES) $(MODELS) tests/xcheck/trf_lane_xcheck_tb.sv)

xcheck-top:
	$(call xcheck_run,rtl,trf_xcheck_tb,build/xcheck/trf_top.log,$(TOP_FILES) $(MODELS) tests/xcheck/trf_xcheck_tb.sv)

xcheck: xcheck-lane xcheck-top

# SCAN NETLISTS
# The latest placed or routed DEF of each level, written as Verilog for the gate-level checks.
LANE_SCAN_DEF ?= $(LANE_PLACED)
TOP_SCAN_DEF ?= $(TOP_PLACED)
LANE_SCAN_NETLIST := build/scan/trf_lane.v
TOP_SCAN_NETLIST := build/scan/trf_top.v
KIT_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(sram).lef)

# The kit's own clock gate model replaces the testbench's in netlists.
CELL_MODELS := $(filter-out %sdlclkp_4.v,$(MODELS))

# $(call def_netlist,DEF,LEFS,NETLIST)
define def_netlist
mkdir -p $(dir $(3))
SCAN_DEF=$(1) SCAN_LEFS='$(2)' SCAN_NETLIST=$(3) openroad -exit -no_init -no_splash tests/scan/netlist.tcl \
  > $(3).log 2>&1 || { tail -n 20 $(3).log; exit 1; }
endef

$(LANE_SCAN_NETLIST): $(LANE_SCAN_DEF) tests/scan/netlist.tcl
	$(call def_netlist,$(LANE_SCAN_DEF),$(KIT_LEFS),$@)

$(TOP_SCAN_NETLIST): $(TOP_SCAN_DEF) tests/scan/netlist.tcl
	$(call def_netlist,$(TOP_SCAN_DEF),$(KIT_LEFS) build/trf_lane/views/trf_lane.lef $(SRAM_LEFS),$@)

xcheck-gates-lane: $(LANE_SCAN_NETLIST)
	$(call xcheck_run,gates,trf_lane_xcheck_tb,build/xcheck/trf_lane.gates.log,$(LANE_SCAN_NETLIST) tests/xcheck/trf_lane_xcheck_tb.sv)

xcheck-gates-top: $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	$(call xcheck_run,gates,trf_xcheck_tb,build/xcheck/trf_top.gates.log,$(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST) $(CELL_MODELS) tests/xcheck/trf_xcheck_tb.sv)

xcheck-gates: xcheck-gates-lane xcheck-gates-top

# SCAN SHIFT
# Every chain is measured and flushed with rst_n inactive; the chains together must hold every scan cell.
.PHONY: scan scan-lane scan-top
scan_cells = $$(grep -o 'sky130_fd_sc_hd__sdf[a-z]*_[0-9]' $(1) | wc -l)

scan-lane: $(LANE_SCAN_NETLIST)
	$(call scan_run,trf_lane_scan_tb,build/scan/trf_lane.log,$(LANE_SCAN_NETLIST) tests/scan/trf_scan_checker.sv tests/scan/trf_lane_scan_tb.sv +registers=$(call scan_cells,$(LANE_SCAN_NETLIST)))

scan-top: $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	$(call scan_run,trf_scan_tb,build/scan/trf_top.log,$(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST) $(CELL_MODELS) tests/scan/trf_scan_checker.sv tests/scan/trf_scan_tb.sv +registers=$$((4 * $(call scan_cells,$(LANE_SCAN_NETLIST)) + $(call scan_cells,$(TOP_SCAN_NETLIST)))))

scan: scan-lane scan-top

# FLOW CHECK
# Fails on negative slack, or router violations of a routed level, at each level's last stage,
# unless tb/pending lists the miss under its flow- key.
check-flow:
	python3 scripts/check_flow.py build tb/pending

# SOLVER UNIT BENCH
# The solver alone on its vectors, which hold pivots of exactly 63, 64, 255, 256 and 257 in every
# column. The bench ends on PASS trf_solver_tb, or on a FAIL line for each vector that differs.
SOLVER_FILES := $(addprefix rtl/,trf_clock_gate.sv trf_mult_24x24.sv trf_solver_scale.sv trf_reciprocal.sv trf_solver.sv) \
  tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/unit/trf_solver_tb.sv

solver:
	mkdir -p build/solver
	@$(SIM) --top trf_solver_tb $(SOLVER_FILES) +cases=tests/cases/solver.hex > build/solver/solver.log 2>&1 \
	  && grep -q '^PASS trf_solver_tb' build/solver/solver.log \
	  || { tail -n 5 build/solver/solver.log; echo "the solver fails its vectors"; exit 1; }
	@echo "the solver passes tests/cases/solver.hex"

# FEED POINTS
# The lane's drop is judged at one placement's feed points; the committed sets must equal those of the
# routed lane and top.
FEEDS := upright mirrored

feed-check: build/trf_lane/final.def build/trf_top/final.def scripts/feed_points.py
	mkdir -p build/feed
	@for placement in $(FEEDS); do \
	  python3 scripts/feed_points.py build/trf_lane/final.def build/trf_top/final.def $$placement build/feed/$$placement.toml || exit 1; \
	  diff -q build/feed/$$placement.toml signoff/trf_lane.$$placement.toml \
	    || { echo "signoff/trf_lane.$$placement.toml differs from the routed layouts' feed points"; exit 1; }; \
	done
	@echo "the feed points of both placements equal the routed layouts'"

.PHONY: solver feed-check

# CONTINUOUS INTEGRATION
ci: model-test sim window window-bad gate-check gate-check-bad capture-check capture-check-bad duty-check duty-check-bad survivor-tests survivor-tests-bad xcheck bench mutants synth $(FLOW_CI_TARGETS) early equiv fold-bad solver feed-check

# FULL SIGN-OFF
# Outside CI: every level from its own build, the lane first because the top reads its views. The lane's
# whole run feeds its supply at the upright lanes' strap pieces; a second run of its power and drop feeds
# it at the mirrored lanes'.
signoff: synth $(FLOW_SIGNOFF_TARGETS)
	mkdir -p build/signoff-full
	signoff run signoff/trf_lane.toml 2>&1 | tee build/signoff-full/trf_lane.log; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/trf_top.toml 2>&1 | tee build/signoff-full/trf_top.log; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/trf_lane.toml -D feed=mirrored --only power,ir --out build/signoff-full/trf_lane-mirrored \
	  2>&1 | tee build/signoff-full/trf_lane-mirrored.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) check-targets

# PROJECT TARGETS
# Figures of the last sign-off runs and of flat timing against the targets
# that the sign-off configurations do not hold; tb/pending lists the
# known misses under keys without a colon.
check-targets:
	python3 scripts/check_targets.py --build build --pending tb/pending

# With no pending list, the missed targets must fail.
check-targets-bad:
	@if python3 scripts/check_targets.py --build build --pending /dev/null > build/check-targets-bad.log; then \
	  echo "the target check passed with no pending list"; cat build/check-targets-bad.log; exit 1; fi
	grep '^FAIL lane-tree-power' build/check-targets-bad.log

.PHONY: check-targets check-targets-bad

# SURVIVOR TESTS
# Tests for mutants that the locked bench lets through. The lane reset bench resets a lane between clock
# edges in mid-traffic and holds its control outputs at 0 from the fall of rst_n. A check bound to the
# solver holds each stage register at every edge without its valid, beside the lane and solver benches.
# The solver's corner vectors need the largest normalization shift. survivor-tests-bad shows each check
# failing on copies of the RTL that tests/unit/make_survivors.py writes with the drawn mutations.
SURVIVOR_DIR ?= build/survivors
SURVIVOR_BAD := $(SURVIVOR_DIR)/bad
STAGE_CHECK := tests/unit/trf_solver_stage_check.sv
SOLVER_CORNERS := tests/cases/solver_corners.hex
LANE_RESET_FILES := tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/unit/trf_lane_reset_tb.sv $(STAGE_CHECK)
LANE_RESET_VECTORS := +VECTORS=$(SURVIVOR_DIR)/vectors/track

# $(call solver_case_run,FILES,CASES,LOG): the solver bench on one case file, which passes on PASS trf_solver_tb
define solver_case_run
$(SIM) --top trf_solver_tb $(1) +cases=$(2) > $(3) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q '^PASS trf_solver_tb' $(3); then \
    echo "FAIL $(2) (exit $$status), see $(3)"; tail -n 5 $(3); exit 1; \
  else echo "PASS $(2)"; fi
endef

# $(call stage_check_ran,LOG): all three stage checks reported idle edges and no load
define stage_check_ran
awk '/^STAGE CHECK / { stages++; if ($$5 == 0 || $$8 != 0) bad++ } \
  END { if (stages != 3 || bad) { print "stage check: " stages + 0 " of 3 stages reported, " bad + 0 " with a load or no idle edge, see $(1)"; exit 1 } }' $(1)
endef

survivor-vectors:
	mkdir -p $(SURVIVOR_DIR)
	python3 tests/unit/lane_vectors.py $(SURVIVOR_DIR)/vectors > $(SURVIVOR_DIR)/vectors.log
	python3 tests/unit/solver_corners.py $(SURVIVOR_DIR)/solver_corners.hex > /dev/null
	@cmp -s $(SURVIVOR_DIR)/solver_corners.hex $(SOLVER_CORNERS) \
	  || { echo "$(SOLVER_CORNERS) differs from what tests/unit/solver_corners.py writes"; exit 1; }

survivor-tests: survivor-vectors
	@$(call sim_run,trf_lane_reset_tb,$(LANE_FILES) $(LANE_RESET_FILES),$(LANE_RESET_VECTORS),$(SURVIVOR_DIR)/lane_reset.log)
	@$(call stage_check_ran,$(SURVIVOR_DIR)/lane_reset.log)
	@$(call solver_case_run,$(SOLVER_FILES) $(STAGE_CHECK),tests/cases/solver.hex,$(SURVIVOR_DIR)/solver.log)
	@$(call stage_check_ran,$(SURVIVOR_DIR)/solver.log)
	@$(call solver_case_run,$(SOLVER_FILES) $(STAGE_CHECK),$(SOLVER_CORNERS),$(SURVIVOR_DIR)/solver_corners.log)
	@$(call stage_check_ran,$(SURVIVOR_DIR)/solver_corners.log)
	@grep '^[0-9]* resets,' $(SURVIVOR_DIR)/lane_reset.log

survivor-tests-bad: survivor-vectors
	mkdir -p $(SURVIVOR_BAD)/vectors
	python3 tests/unit/make_survivors.py $(SURVIVOR_BAD)
	@if ( $(call sim_run,trf_lane_reset_tb,$(patsubst rtl/trf_lane_fetch.sv,$(SURVIVOR_BAD)/reset/trf_lane_fetch.sv,$(LANE_FILES)) $(LANE_RESET_FILES),$(LANE_RESET_VECTORS),$(SURVIVOR_BAD)/reset.log) ) > /dev/null; \
	  then echo "lane reset bench passed a hit read enable that is not reset"; exit 1; fi
	grep -m 1 'hit_rd_en is x while rst_n is 0' $(SURVIVOR_BAD)/reset.log
	grep -m 1 'hit_rd_en is 1 while rst_n is 0' $(SURVIVOR_BAD)/reset.log
	cp $(SURVIVOR_DIR)/vectors/track_* $(SURVIVOR_BAD)/vectors/
	sed -i '1y/0123456789abcdef/123456789abcdef0/' $(SURVIVOR_BAD)/vectors/track_expected.hex
	@if ( $(call sim_run,trf_lane_reset_tb,$(LANE_FILES) $(LANE_RESET_FILES),+VECTORS=$(SURVIVOR_BAD)/vectors/track,$(SURVIVOR_BAD)/result.log) ) > /dev/null; \
	  then echo "lane reset bench passed a wrong expected result"; exit 1; fi
	grep -m 1 'candidate 0: result' $(SURVIVOR_BAD)/result.log
	@if ( $(call sim_run,trf_lane_reset_tb,$(patsubst rtl/trf_solver.sv,$(SURVIVOR_BAD)/operand/trf_solver.sv,$(LANE_FILES)) $(LANE_RESET_FILES),$(LANE_RESET_VECTORS),$(SURVIVOR_BAD)/operand_lane.log) ) > /dev/null; \
	  then echo "stage check passed, in the lane, a first operand loaded without a valid operation"; exit 1; fi
	grep -m 1 'solver stage 1 register loaded' $(SURVIVOR_BAD)/operand_lane.log
	@for stage in operand stage2 stage3; do \
	  if ( $(call solver_case_run,$(patsubst rtl/trf_solver.sv,$(SURVIVOR_BAD)/$$stage/trf_solver.sv,$(SOLVER_FILES)) $(STAGE_CHECK),tests/cases/solver.hex,$(SURVIVOR_BAD)/$$stage.log) ) > /dev/null; \
	    then echo "stage check passed the solver copy $$stage"; exit 1; fi; \
	done
	grep -m 1 'solver stage 1 register loaded' $(SURVIVOR_BAD)/operand.log
	grep -m 1 'solver stage 2 register loaded' $(SURVIVOR_BAD)/stage2.log
	grep -m 1 'solver stage 3 register loaded' $(SURVIVOR_BAD)/stage3.log
	@if ( $(call solver_case_run,$(patsubst rtl/trf_solver.sv,$(SURVIVOR_BAD)/diagonal/trf_solver.sv,$(SOLVER_FILES)),$(SOLVER_CORNERS),$(SURVIVOR_BAD)/diagonal.log) ) > /dev/null; \
	  then echo "solver corner vectors passed the sign test of A11 inverted"; exit 1; fi
	grep -m 1 'FAIL vector' $(SURVIVOR_BAD)/diagonal.log
	@echo "survivor tests fail on every mutated copy and on a wrong expected result"

.PHONY: survivor-vectors survivor-tests survivor-tests-bad
