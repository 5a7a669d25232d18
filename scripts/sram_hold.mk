# SRAM HOLD AT THE FAST CORNER
# The SRAMs' hold checks keep the negative value of their typical view. This check proves on the routed
# top that every SRAM input still holds at ff in both modes with each check taken as at least 0 ns. A
# mode that fails stands as a known miss while tb/pending lists it as sram-hold-MODE.
SRAM_HOLD_DIR ?= build/sram-hold
SRAM_HOLD_TOP ?= build/trf_top
SRAM_HOLD_LANE_VIEWS ?= build/trf_lane/views
SRAM_HOLD_DB ?= $(SRAM_HOLD_TOP)/final.odb
SRAM_HOLD_SPEF ?= $(SRAM_HOLD_TOP)/final.ff_n40C_1v95.spef
SRAM_HOLD_MODES := func shift

# $(call sram_hold_run,MODE,SDC,SPEF,FOLDER): one mode into FOLDER/MODE.tsv and FOLDER/MODE.log;
# passes on exit 0 with a last line PASS
define sram_hold_run
mkdir -p $(4); \
SRAM_HOLD_MODE=$(1) SRAM_HOLD_SDC=$(2) SRAM_HOLD_SPEF=$(3) SRAM_HOLD_DB=$(SRAM_HOLD_DB) \
  SRAM_HOLD_VIEWS=$(SRAM_HOLD_TOP)/views SRAM_HOLD_LANE_VIEWS=$(SRAM_HOLD_LANE_VIEWS) \
  SRAM_HOLD_TABLE=$(4)/$(1).tsv $(PNR_RUN) flow/trf_top/sram_hold.tcl > $(4)/$(1).log 2>&1 \
  && tail -n 1 $(4)/$(1).log | grep -q '^PASS '
endef

.PHONY: check-sram-hold check-sram-hold-bad

check-sram-hold: $(SRAM_HOLD_DB) flow/trf_top/sram_hold.tcl
	@failed=0; for mode in $(SRAM_HOLD_MODES); do \
	  item=sram-hold-$$mode; \
	  if grep -q "^$$item\s" tb/pending 2>/dev/null; then listed=yes; else listed=no; fi; \
	  if $(call sram_hold_run,$$mode,constraints/trf_top.$$mode.sdc,$(SRAM_HOLD_SPEF),$(SRAM_HOLD_DIR)); then \
	    if [ $$listed = yes ]; then echo "$$item passes but stands in tb/pending"; failed=$$((failed + 1)); fi; \
	  elif [ $$listed = yes ]; then echo "$$item, a listed miss"; \
	  else grep '^sram hold' $(SRAM_HOLD_DIR)/$$mode.log; failed=$$((failed + 1)); fi; \
	  echo "$$item: $$(tail -n 1 $(SRAM_HOLD_DIR)/$$mode.log), table $(SRAM_HOLD_DIR)/$$mode.tsv"; \
	done; test $$failed -eq 0

# BAD INPUTS
# Each case runs the check on one edited input and must end in FAIL with its expected line:
# - uncertainty: 1.0 ns of hold uncertainty on u_hit_bank2's clock pins, which no pin of it meets
# - false-path: hold cut to u_wgt_bank1's read address, so that group has no timed path
# - no-spef: parasitics from a file that does not exist
SRAM_HOLD_BAD_DIR := $(SRAM_HOLD_DIR)/bad
SRAM_HOLD_BAD_CASES := uncertainty false-path no-spef

check-sram-hold-bad: $(SRAM_HOLD_DB) flow/trf_top/sram_hold.tcl
	@mkdir -p $(SRAM_HOLD_BAD_DIR)
	@{ cat constraints/trf_top.func.sdc; \
	  echo 'set_clock_uncertainty -hold 1.0 [get_pins {u_hit_bank2.u_macro/clk0 u_hit_bank2.u_macro/clk1}]'; \
	  } > $(SRAM_HOLD_BAD_DIR)/uncertainty.sdc
	@{ cat constraints/trf_top.func.sdc; \
	  echo 'set_false_path -hold -to [get_pins u_wgt_bank1.u_macro/addr1*]'; \
	  } > $(SRAM_HOLD_BAD_DIR)/false-path.sdc
	@printf '%s\n' 'sram hold func: u_hit_bank2.u_macro/addr0 adjusted slack -' > $(SRAM_HOLD_BAD_DIR)/uncertainty.expect
	@printf '%s\n' 'sram hold func: u_wgt_bank1.u_macro/addr1 8 of 8 pins neither timed nor tied' > $(SRAM_HOLD_BAD_DIR)/false-path.expect
	@printf '%s\n' 'FAIL sram hold func ff_n40C_1v95: no file $(SRAM_HOLD_BAD_DIR)/missing.spef' > $(SRAM_HOLD_BAD_DIR)/no-spef.expect
	@failed=0; for case in $(SRAM_HOLD_BAD_CASES); do \
	  folder=$(SRAM_HOLD_BAD_DIR)/$$case; sdc=$(SRAM_HOLD_BAD_DIR)/$$case.sdc; spef=$(SRAM_HOLD_SPEF); \
	  if [ $$case = no-spef ]; then sdc=constraints/trf_top.func.sdc; spef=$(SRAM_HOLD_BAD_DIR)/missing.spef; fi; \
	  if $(call sram_hold_run,func,$$sdc,$$spef,$$folder); then \
	    echo "$$case: passed, expected to fail, see $$folder/func.log"; failed=$$((failed + 1)); \
	  elif tail -n 1 $$folder/func.log | grep -q '^FAIL ' && grep -qF -f $(SRAM_HOLD_BAD_DIR)/$$case.expect $$folder/func.log; then \
	    echo "$$case: failed as expected, $$(grep -F -f $(SRAM_HOLD_BAD_DIR)/$$case.expect $$folder/func.log | head -n 1)"; \
	  else \
	    echo "$$case: failed without \"$$(cat $(SRAM_HOLD_BAD_DIR)/$$case.expect)\", see $$folder/func.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(SRAM_HOLD_BAD_CASES)) bad inputs not caught as expected"; test $$failed -eq 0
