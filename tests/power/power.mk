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

# CLOCK GATE DUTY CHECK
# A checker bound to the clock gate cell holds every gate's enable to its ceiling in the workload run and
# fails on a gate without a ceiling or a ceiling without a gate. duty-limits writes the ceilings from the
# enable-duty log of the design as it stands. duty-check-bad shows the check failing on copies of the
# weight bank wrapper and of the residual unit, each with one clock gate's enable held high.
DUTY_CHECK := tests/power/trf_duty_check.sv
DUTY_LIMITS := tests/power/duty_limits.tsv
DUTY_DIR ?= build/duty
DUTY_BAD_WEIGHT_FILES := $(patsubst rtl/trf_sram_256x32.sv,$(DUTY_DIR)/bad/weight/trf_sram_256x32.sv,$(TOP_FILES))
DUTY_BAD_RESIDUAL_FILES := $(patsubst rtl/trf_residual.sv,$(DUTY_DIR)/bad/residual/trf_residual.sv,$(TOP_FILES))

duty-limits: enable-duty
	mkdir -p $(DUTY_DIR)
	python3 tests/power/duty_limits.py $(ENABLE_DUTY_LOG) > $(DUTY_DIR)/duty_limits.tsv
	cp $(DUTY_DIR)/duty_limits.tsv $(DUTY_LIMITS)

duty-check:
	mkdir -p $(DUTY_DIR)
	@$(call sim_run,trf_tb,$(TOP_FILES) $(MODELS) $(BENCH_FILES) $(DUTY_CHECK),+test=workload,$(DUTY_DIR)/workload.log)
	@grep '^DUTY CHECK ' $(DUTY_DIR)/workload.log || { echo "duty check did not run, see $(DUTY_DIR)/workload.log"; exit 1; }

duty-check-bad:
	mkdir -p $(DUTY_DIR)/bad/weight $(DUTY_DIR)/bad/residual
	sed "s/\.enable      (!rw_select_n),/.enable      (1'b1),/" rtl/trf_sram_256x32.sv > $(DUTY_DIR)/bad/weight/trf_sram_256x32.sv
	sed "s/\.enable      (|step\[5:3\]),/.enable      (1'b1),/" rtl/trf_residual.sv > $(DUTY_DIR)/bad/residual/trf_residual.sv
	@! cmp -s rtl/trf_sram_256x32.sv $(DUTY_DIR)/bad/weight/trf_sram_256x32.sv || { echo "duty-check-bad: the write port gate's enable was not found"; exit 1; }
	@! cmp -s rtl/trf_residual.sv $(DUTY_DIR)/bad/residual/trf_residual.sv || { echo "duty-check-bad: the row product gate's enable was not found"; exit 1; }
	@if ( $(call sim_run,trf_tb,$(DUTY_BAD_WEIGHT_FILES) $(MODELS) $(BENCH_FILES) $(DUTY_CHECK),+test=workload,$(DUTY_DIR)/bad/weight.log) ) > /dev/null; \
	  then echo "duty check passed a weight bank write port gate that is always enabled"; exit 1; fi
	grep 'duty check: clock gate u_wgt_bank0.u_rw_gate enable high' $(DUTY_DIR)/bad/weight.log
	@if ( $(call sim_run,trf_tb,$(DUTY_BAD_RESIDUAL_FILES) $(MODELS) $(BENCH_FILES) $(DUTY_CHECK),+test=workload,$(DUTY_DIR)/bad/residual.log) ) > /dev/null; \
	  then echo "duty check passed a row product gate that is always enabled"; exit 1; fi
	grep 'duty check: clock gate u_lane0.u_residual.u_row_product_gate enable high' $(DUTY_DIR)/bad/residual.log
	@echo "duty check fails on both widened enables"

.PHONY: duty-limits duty-check duty-check-bad
