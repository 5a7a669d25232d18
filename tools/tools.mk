# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH = gatesyn

# $(call synth_level,TOP,SDC,FOLDER,BLACKBOXES,FILES): one level into FOLDER/synth.v
define synth_level
mkdir -p $(3)
printf '%s\n' $(5) > $(3)/synth.files
SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_BLACKBOXES='$(4)' SYNTH_FILES=$(3)/synth.files \
  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl > $(3)/synth.log 2>&1 \
  || { tail -n 30 $(3)/synth.log; exit 1; }
grep -h 'FLOW-040\|PROOF-001' $(3)/synth.log > $(3)/synth.summary
cat $(3)/synth.summary
endef

# PLACE AND ROUTE
PNR_THREADS ?= 4
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)

# SIMULATION
SIM_THREADS ?= 4
SIM = poppy sim --threads $(SIM_THREADS)

# $(call sim_run,TOP,FILES,PLUSARGS,LOG): one run of a bench, which passes on a last line BENCH PASS
define sim_run
$(SIM) --top $(1) $(2) $(3) > $(4) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(4) | grep 'BENCH' | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(4); then \
    echo "FAIL $(3) (exit $$status), see $(4)"; tail -n 5 $(4); exit 1; \
  else echo "PASS $(3)"; fi
endef

# EQUIVALENCE
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV = eqcheck

# $(call equiv_level,TOP,NETLIST,FOLDER,BLACKBOXES,FILES): the netlist against the RTL
define equiv_level
EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  bash tools/equiv.sh $(1) $(2) $(3) '$(4)' $(5)
endef

# INSTALLED TOOLS
# A missing tool stops the run before any stage, so no check passes by being skipped.
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) poppy $(EQUIV) signoff openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH) --version
	@$(PNR) -version
	@poppy --version
	@$(EQUIV) --version

# FOUR-STATE RESET AND SCAN SHIFT CHECKS
CHECK_THREADS ?= 4

# $(call xcheck_run,MODE,BENCH,LOG,FILES): MODE rtl or gates; passes on a last line XCHECK PASS
define xcheck_run
XCHECK_THREADS=$(CHECK_THREADS) bash tools/xcheck.sh $(1) $(2) $(3) $(4)
endef

# $(call scan_run,BENCH,LOG,FILES): a netlist on the kit's cell models; passes on a last line SCAN PASS
define scan_run
SCAN_THREADS=$(CHECK_THREADS) bash tools/scan.sh $(1) $(2) $(3)
endef
