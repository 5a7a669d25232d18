# CLOCK GATE ENABLE DUTY
# The share of cycles in which each clock gate's enable is high over the workload run, from a probe
# bound to the clock gate cell beside the bench. Outside CI; the run fails when no gate reports.
ENABLE_PROBE := tests/power/trf_enable_probe.sv
ENABLE_DUTY_LOG ?= build/power/enable_duty.log

enable-duty:
	mkdir -p $(dir $(ENABLE_DUTY_LOG))
	@$(call sim_run,trf_tb,$(TOP_FILES) $(MODELS) $(BENCH_FILES) $(ENABLE_PROBE),+test=workload,$(ENABLE_DUTY_LOG))
	@grep -q '^DUTY ' $(ENABLE_DUTY_LOG) || { echo "no clock gate reported its duty, see $(ENABLE_DUTY_LOG)"; exit 1; }
	@grep '^DUTY ' $(ENABLE_DUTY_LOG) | sed 's/\.u_cell\.u_enable_probe//' | sort -k2,2

.PHONY: enable-duty
