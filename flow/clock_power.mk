# CLOCK TREE POWER ESTIMATE
# The power of a level's clock tree at one stage, for trials ahead of routing
# and sign-off: typical corner, wires estimated from the placement unless
# CLOCK_POWER_SPEF names a SPEF, and each gated clock at its gate's workload
# duty. Its figures are estimates; sign-off's instance power in the project's
# power breakdown stays the figure of record.
CLOCK_POWER_STAGE ?= $(or $(STAGE),clock)
CLOCK_POWER_DUTY ?= tests/power/duty_limits.tsv
CLOCK_POWER_SPEF ?=
CLOCK_POWER_LANE_DB ?= build/trf_lane/$(CLOCK_POWER_STAGE).odb
CLOCK_POWER_LANE_DIR ?= build/trf_lane
CLOCK_POWER_TOP_DB ?= build/trf_top/$(CLOCK_POWER_STAGE).odb
CLOCK_POWER_TOP_DIR ?= build/trf_top
CLOCK_POWER_LANE_VIEWS ?= build/trf_lane/views
CLOCK_POWER_TOP_VIEWS ?= build/trf_top/views
CLOCK_POWER_BAD_DIR ?= build/clock-power-bad

# $(call clock_power,LEVEL,DATABASE,DUTY,REPORT,LOG): one level's estimate, which fails on a gate without a duty
define clock_power
mkdir -p $(dir $(4)) $(dir $(5)) && rm -f $(4) && \
  CLOCK_POWER_LEVEL=$(1) CLOCK_POWER_DB=$(2) CLOCK_POWER_DUTY=$(3) CLOCK_POWER_REPORT=$(4) \
  CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) CLOCK_POWER_LANE_VIEWS=$(CLOCK_POWER_LANE_VIEWS) CLOCK_POWER_TOP_VIEWS=$(CLOCK_POWER_TOP_VIEWS) \
  $(PNR_RUN) flow/clock_power.tcl > $(5) 2>&1
endef

.PHONY: clock-power-lane clock-power-top clock-power-lane-bad

clock-power-lane: $(CLOCK_POWER_LANE_DB)
	@$(call clock_power,trf_lane,$<,$(CLOCK_POWER_DUTY),$(CLOCK_POWER_LANE_DIR)/reports/clock_power.$(CLOCK_POWER_STAGE).rpt,$(CLOCK_POWER_LANE_DIR)/logs/clock_power.$(CLOCK_POWER_STAGE).log) \
	  || { tail -n 20 $(CLOCK_POWER_LANE_DIR)/logs/clock_power.$(CLOCK_POWER_STAGE).log; exit 1; }
	@cat $(CLOCK_POWER_LANE_DIR)/reports/clock_power.$(CLOCK_POWER_STAGE).rpt

clock-power-top: $(CLOCK_POWER_TOP_DB)
	@$(call clock_power,trf_top,$<,$(CLOCK_POWER_DUTY),$(CLOCK_POWER_TOP_DIR)/reports/clock_power.$(CLOCK_POWER_STAGE).rpt,$(CLOCK_POWER_TOP_DIR)/logs/clock_power.$(CLOCK_POWER_STAGE).log) \
	  || { tail -n 20 $(CLOCK_POWER_TOP_DIR)/logs/clock_power.$(CLOCK_POWER_STAGE).log; exit 1; }
	@cat $(CLOCK_POWER_TOP_DIR)/reports/clock_power.$(CLOCK_POWER_STAGE).rpt

# The lane's estimate on a duty table without the lane's context gate must
# stop with an error, not count that gate's subtree at no power.
clock-power-lane-bad: $(CLOCK_POWER_LANE_DB)
	mkdir -p $(CLOCK_POWER_BAD_DIR)
	sed '/^u_lane0\.u_ctrl\.u_context_gate\t/d' $(CLOCK_POWER_DUTY) > $(CLOCK_POWER_BAD_DIR)/duty_limits.tsv
	@! cmp -s $(CLOCK_POWER_DUTY) $(CLOCK_POWER_BAD_DIR)/duty_limits.tsv || { echo "clock-power-lane-bad: the context gate's duty was not found"; exit 1; }
	@if ( $(call clock_power,trf_lane,$<,$(CLOCK_POWER_BAD_DIR)/duty_limits.tsv,$(CLOCK_POWER_BAD_DIR)/clock_power.rpt,$(CLOCK_POWER_BAD_DIR)/clock_power.log) ); \
	  then echo "clock power estimate passed a duty table without the context gate"; exit 1; fi
	grep 'clock power: ERROR no duty for gate u_ctrl.u_context_gate.u_cell' $(CLOCK_POWER_BAD_DIR)/clock_power.log
	@echo "clock power estimate stops on a gate without a duty"
