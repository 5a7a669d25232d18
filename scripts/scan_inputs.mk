# SCAN INPUT PROOF
# The functional constraints cut setup from every scan_in port, because it reaches only scan data pins
# and scan_en at 0 deselects them. The check proves this on the routed netlists of both levels.
SCAN_INPUTS_DIR := build/scan-inputs
SCAN_INPUTS_NETLISTS := build/trf_top/final.v build/trf_lane/final.v
SCAN_INPUTS_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SCAN_INPUTS_CHECK := python3 scripts/check_scan_inputs.py $(addprefix --liberty ,$(SCAN_INPUTS_LIBERTY))

.PHONY: check-scan-inputs check-scan-inputs-bad

check-scan-inputs: $(SCAN_INPUTS_NETLISTS)
	mkdir -p $(SCAN_INPUTS_DIR)
	$(SCAN_INPUTS_CHECK) --report $(SCAN_INPUTS_DIR)/check.rpt $(SCAN_INPUTS_NETLISTS)

# BAD COPIES
# Each copy must end with the exit status and the message that its generator expects, so a copy that
# fails for another reason, such as a broken edit, fails this target.
SCAN_INPUTS_CASES := data-pin logic-gate scan-enable enable-source latch-enable latch-through truncated missing

check-scan-inputs-bad: $(SCAN_INPUTS_NETLISTS)
	@failed=0; for case in $(SCAN_INPUTS_CASES); do \
	  folder=$(SCAN_INPUTS_DIR)/bad/$$case; \
	  python3 tests/scan_inputs/make_bad.py $$case $(SCAN_INPUTS_NETLISTS) $$folder || exit 1; \
	  $(SCAN_INPUTS_CHECK) --report $$folder/check.rpt $$folder/trf_top.v $$folder/trf_lane.v > $$folder/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq "$$(cat $$folder/status)" ] && grep -qF -f $$folder/expect $$folder/check.log; then \
	    echo "$$case: exit $$status as expected, $$(tail -n 1 $$folder/check.log)"; \
	  else \
	    echo "$$case: exit $$status, expected $$(cat $$folder/status) with \"$$(cat $$folder/expect)\", see $$folder/check.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(SCAN_INPUTS_CASES)) bad copies not caught as expected"; test $$failed -eq 0
