SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk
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

LANE_PLACED ?= build/trf_lane/placed.def
TOP_PLACED ?= build/trf_top/placed.def
LANE_LAST_NETLIST ?= $(LANE_SYNTH)
TOP_LAST_NETLIST ?= $(TOP_SYNTH)
FLOW_CI_TARGETS ?= place-lane place-top check-floorplan
FLOW_SIGNOFF_TARGETS ?= $(FLOW_CI_TARGETS)

.PHONY: cases model-test sim synth-lane synth-top synth early bench equiv equiv-lane equiv-top ci signoff

# MODEL
cases:
	python3 model/cases.py

model-test:
	python3 model/selftest.py

# SIMULATION
# A run listed as sim/NAME in signoff/pending is a known miss; a listed run that passes fails the target.
sim:
	mkdir -p build/sim
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; name=$${run//+/}; log=build/sim/$${name//[=,]/_}.log; \
	  if grep -q "^sim/$$name\s" signoff/pending 2>/dev/null; then listed=yes; else listed=no; fi; \
	  if ( $(call sim_run,trf_tb,$(TOP_FILES) $(MODELS) $(BENCH_FILES),$$args,$$log) ); then \
	    if [ $$listed = yes ]; then echo "sim/$$name passes but stands in signoff/pending"; failed=$$((failed + 1)); fi; \
	  elif [ $$listed = yes ]; then echo "sim/$$name is a listed miss"; \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed outside signoff/pending"; test $$failed -eq 0

# SYNTHESIS
LANE_SYNTH_STAMP := $(call content_stamp,synth-lane,designs/trf_lane.json $(LANE_FILES) constraints/trf_lane.func.sdc tools/synth.tcl tools/tools.mk)
TOP_SYNTH_STAMP := $(call content_stamp,synth-top,designs/trf_top.json $(TOP_FILES) constraints/trf_top.func.sdc tools/synth.tcl tools/tools.mk)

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

# EQUIVALENCE
equiv-lane: synth-lane
	$(call equiv_level,trf_lane,$(LANE_LAST_NETLIST),build/syn/equiv-trf_lane,,$(LANE_FILES))

equiv-top: synth-top
	$(call equiv_level,trf_top,$(TOP_LAST_NETLIST),build/syn/equiv-trf_top,trf_lane,$(TOP_FILES))

equiv: equiv-lane equiv-top

# CONTINUOUS INTEGRATION
ci: model-test sim bench synth $(FLOW_CI_TARGETS) early equiv

# FULL SIGN-OFF
# Outside CI: every level from its own build, the lane first because the top reads its views.
signoff: synth $(FLOW_SIGNOFF_TARGETS)
	mkdir -p build/signoff-full
	signoff run signoff/trf_lane.toml 2>&1 | tee build/signoff-full/trf_lane.log; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/trf_top.toml 2>&1 | tee build/signoff-full/trf_top.log; test $${PIPESTATUS[0]} -eq 0
