# SRAM CAPTURE CHECK
# Every register beside an SRAM read port must take the macro output at the edge after the read, with its
# clock running in that cycle. The checker is bound into the top beside every bench run; capture-check-bad
# shows it failing on a copy of the bank interface whose hit capture gate opens on the undelayed select.
CAPTURE_CHECK := tests/power/trf_capture_check.sv
CAPTURE_DIR ?= build/capture
CAPTURE_BAD_FILES := $(patsubst rtl/trf_bank_if.sv,$(CAPTURE_DIR)/bad/trf_bank_if.sv,$(TOP_FILES))

capture-check:
	mkdir -p $(CAPTURE_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; name=$${run//+/}; log=$(CAPTURE_DIR)/$${name//[=,]/_}.log; \
	  ( $(call sim_run,trf_tb,$(TOP_FILES) $(MODELS) $(BENCH_FILES) $(CAPTURE_CHECK),$$args,$$log) ) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed the capture check"; test $$failed -eq 0
	@cat $(CAPTURE_DIR)/*.log | awk '/^CAPTURE / { reads[$$2] += $$3 } \
	  END { if (length(reads) != 10) { print "capture check: " length(reads) " of 10 capture registers reported"; exit 1 } \
	        for (name in reads) { if (reads[name] == 0) { print "capture check: no read checked at " name; exit 1 } \
	                              total += reads[name] } \
	        print "capture check: " total " reads checked at 10 capture registers" }'

capture-check-bad:
	mkdir -p $(CAPTURE_DIR)/bad
	sed 's/\.enable      (hit_output_valid_q),/.enable      (!hit_read_select_n_q),/' rtl/trf_bank_if.sv > $(CAPTURE_DIR)/bad/trf_bank_if.sv
	@! cmp -s rtl/trf_bank_if.sv $(CAPTURE_DIR)/bad/trf_bank_if.sv || { echo "capture-check-bad: the hit capture gate's enable was not found"; exit 1; }
	@if ( $(call sim_run,trf_tb,$(CAPTURE_BAD_FILES) $(MODELS) $(BENCH_FILES) $(CAPTURE_CHECK),+test=random,$(CAPTURE_DIR)/bad/early.log) ) > /dev/null; \
	  then echo "capture check passed a capture gate opened by the undelayed select"; exit 1; fi
	grep -q 'capture register holds' $(CAPTURE_DIR)/bad/early.log
	grep -q 'capture register clock did not run' $(CAPTURE_DIR)/bad/early.log
	@echo "capture check fails on a capture gate opened by the undelayed select"

.PHONY: capture-check capture-check-bad
