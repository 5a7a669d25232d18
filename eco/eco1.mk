# ECO 1: SOLVE PIVOT THRESHOLD 256
# Release 1.0's sources and flow stay as they are, so that make rebuilds its
# databases. The change is a patch on a copy of the frozen sources, and the
# lane of release 1.1 is made from the lane's released routed database by a
# scripted metal-only stage. The top's own database is not changed; it takes
# the ECO'd lane's views.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_LANE := $(ECO1)/trf_lane
ECO1_TOP := $(ECO1)/trf_top
ECO1_WORK := $(ECO1)/work
ECO1_FROZEN := rtl tb model designs constraints tests/cases
ECO1_FROZEN_FILES := $(sort $(shell find $(ECO1_FROZEN) -type f))
ECO1_LANE_FILES := $(addprefix $(ECO1_SRC)/,$(LANE_FILES))
ECO1_TOP_FILES := $(addprefix $(ECO1_SRC)/,$(TOP_FILES))
ECO1_MODELS := $(addprefix $(ECO1_SRC)/,$(MODELS))

.PHONY: eco1-patch eco1-synth eco1-lane eco1-views-lane eco1-top eco1-views-top eco1-views eco1-equiv \
  eco1-case eco1-case-frozen eco1-solver eco1-solver-frozen eco1-check-clock-top eco1-flat-timing \
  eco1-check-sram-hold eco1-check-views eco1-feed-check eco1-bench eco1-mutants eco1-ci eco1-signoff

# PATCHED COPY
# The frozen sources are copied, patched, and every case is generated again
# by the patched model. The bench's design files of the copy name its paths
# from the project's root, for sign-off.
ECO1_PATCH_STAMP := $(call content_stamp,eco1-patch,eco/eco1.patch eco/copy_design.py $(ECO1_FROZEN_FILES))

$(ECO1)/patched.txt: $(ECO1_PATCH_STAMP)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model designs constraints $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	patch -p1 -d $(ECO1_SRC) < eco/eco1.patch > $(ECO1)/patch.log
	cd $(ECO1_SRC) && python3 model/cases.py && python3 tb/extra_cases.py && python3 tb/reset_cases.py > /dev/null
	python3 eco/copy_design.py $(ECO1_SRC) $(ECO1_SRC)/designs/trf_lane.json $(ECO1)/trf_lane.json
	python3 eco/copy_design.py $(ECO1_SRC) $(ECO1_SRC)/designs/trf_top.json $(ECO1)/trf_top.json
	@for file in $$(cd $(ECO1_SRC)/tests/cases && ls *.hex); do \
	  if [ ! -e tests/cases/$$file ]; then echo "$$file: new"; \
	  else changed=$$(diff tests/cases/$$file $(ECO1_SRC)/tests/cases/$$file | grep -c '^>'); \
	    [ $$changed -eq 0 ] || echo "$$file: $$changed lines changed"; fi; \
	done | tee $(ECO1)/changed_cases.txt
	cat $(ECO1)/patch.log > $@

eco1-patch: $(ECO1)/patched.txt

# NEW CASE
# The new case passes on the patched RTL and fails on the frozen one, which
# gives other result words for the candidates whose pivot falls between 64
# and 255. The bench's own runs take it after the random case.
ECO1_CASE_RUN := +test=pivot_band +cases=$(ECO1_SRC)/tests/cases

eco1-case: $(ECO1)/patched.txt
	mkdir -p $(ECO1)/case
	@$(call sim_run,trf_tb,$(ECO1_TOP_FILES) $(ECO1_MODELS) $(ECO1_SRC)/tb/trf_tb.sv,$(ECO1_CASE_RUN),$(ECO1)/case/patched.log)

eco1-case-frozen: $(ECO1)/patched.txt
	mkdir -p $(ECO1)/case
	@if ( $(call sim_run,trf_tb,$(TOP_FILES) $(MODELS) $(ECO1_SRC)/tb/trf_tb.sv,$(ECO1_CASE_RUN),$(ECO1)/case/frozen.log) ) > /dev/null; \
	  then echo "the frozen RTL passed the new case"; exit 1; fi
	@grep -q 'of them output mismatches' $(ECO1)/case/frozen.log \
	  || { echo "the frozen RTL failed the new case without result mismatches, see $(ECO1)/case/frozen.log"; exit 1; }
	@echo "the frozen RTL fails the new case: $$(grep -o '[0-9]* of them output mismatches' $(ECO1)/case/frozen.log)"

# SOLVER UNIT BENCH
# The solver alone on the copy's vectors, which hold pivots of exactly 63, 64,
# 255 and 256 in every column. The bench ends on PASS trf_solver_tb, or on
# FAIL lines for each vector that differs.
ECO1_SOLVER_FILES = $(addprefix $(1)/rtl/,trf_clock_gate.sv trf_mult_24x24.sv trf_solver_scale.sv trf_reciprocal.sv \
  trf_solver.sv) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/unit/trf_solver_tb.sv

# $(call eco1_solver_run,RTL FOLDER,LOG): exit status of the bench
define eco1_solver_run
$(SIM) --top trf_solver_tb $(call ECO1_SOLVER_FILES,$(1)) +cases=$(ECO1_SRC)/tests/cases/solver.hex > $(2) 2>&1
endef

eco1-solver: $(ECO1)/patched.txt
	mkdir -p $(ECO1)/solver
	@$(call eco1_solver_run,$(ECO1_SRC),$(ECO1)/solver/patched.log) && grep -q '^PASS trf_solver_tb' $(ECO1)/solver/patched.log \
	  || { tail -n 5 $(ECO1)/solver/patched.log; echo "the patched solver fails its vectors"; exit 1; }
	@echo "the patched solver passes $(ECO1_SRC)/tests/cases/solver.hex"

eco1-solver-frozen: $(ECO1)/patched.txt
	mkdir -p $(ECO1)/solver
	@if $(call eco1_solver_run,.,$(ECO1)/solver/frozen.log); then echo "the frozen solver passed the vectors of the new threshold"; exit 1; fi
	@grep -q '^FAIL vector' $(ECO1)/solver/frozen.log \
	  || { tail -n 5 $(ECO1)/solver/frozen.log; echo "the frozen solver failed without a vector mismatch"; exit 1; }
	@echo "the frozen solver fails the vectors of the new threshold: $$(grep -o '^FAIL vector [0-9]*' $(ECO1)/solver/frozen.log | cut -d' ' -f3 | sort -un | tr '\n' ' ')"

# SYNTHESIS OF THE PATCHED RTL
# For the equivalence of the ECO'd netlists; no layout is made from it.
$(ECO1)/syn/trf_lane/synth.v: $(ECO1)/patched.txt tools/synth.tcl tools/tools.mk
	$(call synth_level,trf_lane,$(ECO1_SRC)/constraints/trf_lane.func.sdc,$(ECO1)/syn/trf_lane,,$(ECO1_LANE_FILES))

$(ECO1)/syn/trf_top/synth.v: $(ECO1)/patched.txt tools/synth.tcl tools/tools.mk
	$(call synth_level,trf_top,$(ECO1_SRC)/constraints/trf_top.func.sdc,$(ECO1)/syn/trf_top,trf_lane,$(ECO1_TOP_FILES))

eco1-synth: $(ECO1)/syn/trf_lane/synth.v $(ECO1)/syn/trf_top/synth.v

# LANE ECO STAGE
# Starts from the released routed lane and its extraction, and writes the
# final database, netlist and extraction of release 1.1.
ECO1_LANE_STAMP := $(call content_stamp,eco1-lane,$(LANE_SETUP) eco/trf_lane_eco1.tcl)

$(ECO1_LANE)/final.odb: build/trf_lane/final.odb $(ECO1_LANE_STAMP)
	mkdir -p $(ECO1_LANE)/logs
	cp build/trf_lane/final.odb $(ECO1_LANE)/start.odb
	cp build/trf_lane/final.ss_100C_1v60.spef $(ECO1_LANE)/start.ss_100C_1v60.spef
	cp build/trf_lane/final.ff_n40C_1v95.spef $(ECO1_LANE)/start.ff_n40C_1v95.spef
	FLOW_BUILD_DIR=$(ECO1_LANE) FLOW_SDC=$(LANE_SDC) $(PNR_RUN) eco/trf_lane_eco1.tcl > $(ECO1_LANE)/logs/eco1.log 2>&1 \
	  || { tail -n 30 $(ECO1_LANE)/logs/eco1.log; exit 1; }
	grep -h '^eco1:\|^final:' $(ECO1_LANE)/logs/eco1.log

$(ECO1_LANE)/final.def $(ECO1_LANE)/final.v: $(ECO1_LANE)/final.odb ;

$(ECO1_LANE)/final.gds: $(ECO1_LANE)/final.def flow/trf_lane/stream.py
	klayout -zz -r flow/trf_lane/stream.py -rd def_file=$< -rd gds_file=$@ \
	  > $(ECO1_LANE)/logs/stream.log 2>&1 || { tail -n 30 $(ECO1_LANE)/logs/stream.log; rm -f $@; exit 1; }
	grep -h '^stream:' $(ECO1_LANE)/logs/stream.log

eco1-lane: $(ECO1_LANE)/final.gds

# WORK FOLDER
# The flow's view and check scripts name build/trf_lane and build/trf_top.
# They run unchanged in a folder whose build/ holds the ECO'd lane and the
# ECO'd top under those names.
$(ECO1_WORK)/ready.txt:
	mkdir -p $(ECO1_WORK)/build $(ECO1_LANE) $(ECO1_TOP)
	ln -sfn $(CURDIR)/flow $(ECO1_WORK)/flow
	ln -sfn $(CURDIR)/constraints $(ECO1_WORK)/constraints
	ln -sfn ../../trf_lane $(ECO1_WORK)/build/trf_lane
	ln -sfn ../../trf_top $(ECO1_WORK)/build/trf_top
	echo "flow and constraints of $(CURDIR), lane $(ECO1_LANE), top $(ECO1_TOP)" > $@

# LANE VIEWS
# As the lane's flow writes them: the abstract with its netlist, one timing
# view a corner in a session of its own, the netlist with supply pins, the
# mode SDCs and the GDS.
ECO1_LANE_VIEWS := $(ECO1_LANE)/views/trf_lane.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_LANE)/views/trf_lane.$(corner).lib)

$(ECO1_LANE)/views/trf_lane.lef: $(ECO1_LANE)/final.odb flow/trf_lane/abstract.tcl $(ECO1_WORK)/ready.txt
	cd $(ECO1_WORK) && VIEW_STAGE=final $(PNR_RUN) flow/trf_lane/abstract.tcl > build/trf_lane/logs/abstract.log 2>&1 \
	  || { tail -n 30 build/trf_lane/logs/abstract.log; exit 1; }

$(ECO1_LANE)/views/trf_lane.v: $(ECO1_LANE)/views/trf_lane.lef ;

$(ECO1_LANE)/views/trf_lane.%.lib: $(ECO1_LANE)/final.odb flow/trf_lane/views.tcl $(LANE_SDC) $(ECO1_WORK)/ready.txt
	cd $(ECO1_WORK) && VIEW_STAGE=final VIEW_CORNER=$* FLOW_SDC=$(LANE_SDC) $(PNR_RUN) flow/trf_lane/views.tcl \
	  > build/trf_lane/logs/views.$*.log 2>&1 || { tail -n 30 build/trf_lane/logs/views.$*.log; exit 1; }

$(ECO1_LANE)/views/trf_lane.pg.v: $(ECO1_LANE)/final.odb flow/trf_lane/netlist.tcl
	VIEW_BUILD_DIR=$(ECO1_LANE) VIEW_STAGE=final $(PNR_RUN) flow/trf_lane/netlist.tcl > $(ECO1_LANE)/logs/netlist.log 2>&1 \
	  || { tail -n 30 $(ECO1_LANE)/logs/netlist.log; exit 1; }

$(ECO1_LANE)/views/trf_lane.%.sdc: $(ECO1_LANE)/final.odb flow/mode_sdc.tcl constraints/trf_lane.%.sdc
	VIEW_LEVEL=trf_lane VIEW_MODE=$* VIEW_BUILD_DIR=$(ECO1_LANE) FLOW_SDC=constraints/trf_lane.$*.sdc \
	  $(PNR_RUN) flow/mode_sdc.tcl > $(ECO1_LANE)/logs/mode_sdc.$*.log 2>&1 || { tail -n 30 $(ECO1_LANE)/logs/mode_sdc.$*.log; exit 1; }
	grep -h '^mode sdc:' $(ECO1_LANE)/logs/mode_sdc.$*.log

$(ECO1_LANE)/views/trf_lane.gds: $(ECO1_LANE)/final.gds
	cp $< $@

eco1-views-lane: $(ECO1_LANE_VIEWS) $(ECO1_LANE)/views/trf_lane.v $(ECO1_LANE)/views/trf_lane.pg.v \
  $(foreach mode,$(VIEW_MODES),$(ECO1_LANE)/views/trf_lane.$(mode).sdc) $(ECO1_LANE)/views/trf_lane.gds

# TOP
# The top's released database, netlist and extraction are copied unchanged,
# with the run-time SRAM and cell views that its scripts read. Its GDS is
# merged again with the ECO'd lane's.
ECO1_TOP_COPIED := final.odb final.def final.v final.ss_100C_1v60.spef final.ff_n40C_1v95.spef
ECO1_TOP_VIEWS_COPIED := $(notdir $(SRAM_VIEWS) $(SRAM_LEFS) $(CELL_LEF_VIEW))

$(ECO1_TOP)/final.odb: build/trf_top/final.odb build/trf_top/final.ss_100C_1v60.spef $(SRAM_VIEWS) $(SRAM_LEFS) $(CELL_LEF_VIEW)
	mkdir -p $(ECO1_TOP)/views $(ECO1_TOP)/logs $(ECO1_TOP)/reports
	cp $(addprefix build/trf_top/,$(ECO1_TOP_COPIED)) $(ECO1_TOP)/
	cp $(addprefix build/trf_top/views/,$(ECO1_TOP_VIEWS_COPIED)) $(ECO1_TOP)/views/
	cmp build/trf_top/final.def $(ECO1_TOP)/final.def

$(ECO1_TOP)/final.def $(ECO1_TOP)/final.v $(ECO1_TOP)/final.ss_100C_1v60.spef $(ECO1_TOP)/final.ff_n40C_1v95.spef: $(ECO1_TOP)/final.odb ;

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def $(ECO1_LANE)/final.gds $(ECO1_LANE)/views/trf_lane.lef flow/trf_top/stream.py
	klayout -zz -r flow/trf_top/stream.py -rd def_file=$(ECO1_TOP)/final.def -rd gds_file=$@ \
	  -rd lane_gds=$(ECO1_LANE)/final.gds -rd lane_lef=$(ECO1_LANE)/views/trf_lane.lef \
	  > $(ECO1_TOP)/logs/stream.log 2>&1 || { tail -n 30 $(ECO1_TOP)/logs/stream.log; rm -f $@; exit 1; }
	grep -h '^stream:' $(ECO1_TOP)/logs/stream.log

eco1-top: $(ECO1_TOP)/final.gds

# TOP VIEWS
ECO1_TOP_TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO1_TOP)/views/trf_top.$(corner).lib)

$(ECO1_TOP_TIMING_VIEWS): $(ECO1_TOP)/views/trf_top.%.lib: $(ECO1_TOP)/final.odb $(ECO1_LANE)/views/trf_lane.%.lib \
  flow/trf_top/views.tcl $(TOP_SDC) $(ECO1_WORK)/ready.txt
	cd $(ECO1_WORK) && VIEW_CORNER=$* FLOW_SDC=$(TOP_SDC) $(PNR_RUN) flow/trf_top/views.tcl > build/trf_top/logs/views.$*.log 2>&1 \
	  || { tail -n 30 build/trf_top/logs/views.$*.log; exit 1; }

$(ECO1_TOP)/views/trf_top.%.spef: $(ECO1_TOP)/views/trf_top.%.lib ;

$(ECO1_TOP)/views/trf_top.lef: $(ECO1_TOP)/final.odb flow/trf_top/abstract.tcl
	VIEW_BUILD_DIR=$(ECO1_TOP) $(PNR_RUN) flow/trf_top/abstract.tcl > $(ECO1_TOP)/logs/abstract.log 2>&1 \
	  || { tail -n 30 $(ECO1_TOP)/logs/abstract.log; exit 1; }

$(ECO1_TOP)/views/trf_top.v $(ECO1_TOP)/views/trf_top.pg.v: $(ECO1_TOP)/views/trf_top.lef ;

$(ECO1_TOP)/views/trf_top.%.sdc: $(ECO1_TOP)/final.odb $(ECO1_LANE_VIEWS) flow/mode_sdc.tcl constraints/trf_top.%.sdc
	VIEW_LEVEL=trf_top VIEW_MODE=$* VIEW_BUILD_DIR=$(ECO1_TOP) LANE_VIEW_DIR=$(ECO1_LANE)/views FLOW_SDC=constraints/trf_top.$*.sdc \
	  $(PNR_RUN) flow/mode_sdc.tcl > $(ECO1_TOP)/logs/mode_sdc.$*.log 2>&1 || { tail -n 30 $(ECO1_TOP)/logs/mode_sdc.$*.log; exit 1; }
	grep -h '^mode sdc:' $(ECO1_TOP)/logs/mode_sdc.$*.log

$(ECO1_TOP)/views/trf_top.gds: $(ECO1_TOP)/final.gds
	cp $< $@

eco1-views-top: $(ECO1_TOP_TIMING_VIEWS) $(foreach corner,$(VIEW_CORNERS),$(ECO1_TOP)/views/trf_top.$(corner).spef) \
  $(ECO1_TOP)/views/trf_top.lef $(ECO1_TOP)/views/trf_top.v $(ECO1_TOP)/views/trf_top.pg.v \
  $(foreach mode,$(VIEW_MODES),$(ECO1_TOP)/views/trf_top.$(mode).sdc) $(ECO1_TOP)/views/trf_top.gds

eco1-views: eco1-views-lane eco1-views-top

# EQUIVALENCE
# The ECO'd lane against the patched RTL, with the hints of the release's
# synthesis, which made the netlist that the ECO changed.
eco1-equiv: $(ECO1_LANE)/final.v $(ECO1)/patched.txt
	rm -rf $(ECO1_LANE)/stages
	cp -r build/trf_lane/stages $(ECO1_LANE)/stages
	$(call equiv_level,trf_lane,$(ECO1_LANE)/final.v,$(ECO1)/equiv-trf_lane,,$(ECO1_LANE_FILES))

# CHECKS ON THE ECO'D TOP
# The release's checks, run on the top with the ECO'd lanes.
eco1-check-clock-top: $(ECO1_TOP)/final.odb $(ECO1_LANE_VIEWS) build/trf_lane/logs/clock.log flow/trf_top/check_clock.tcl \
  $(ECO1_WORK)/ready.txt
	cp build/trf_lane/logs/clock.log $(ECO1_LANE)/logs/clock.log
	cd $(ECO1_WORK) && CHECK_DB=build/trf_top/final.odb CHECK_SPEF=build/trf_top/final.ss_100C_1v60.spef \
	  LANE_CLOCK_LOG=build/trf_lane/logs/clock.log CHECK_REPORT=build/trf_top/reports/check_clock.rpt FLOW_SDC=$(TOP_SDC) \
	  $(PNR_RUN) flow/trf_top/check_clock.tcl > build/trf_top/logs/check_clock.log 2>&1; status=$$?; \
	  grep -h '^PASS\|^FAIL\|^CLOCK' build/trf_top/logs/check_clock.log; exit $$status

eco1-flat-timing: $(ECO1_TOP)/final.odb $(ECO1_LANE)/final.odb flow/flat_timing.tcl $(ECO1_WORK)/ready.txt
	mkdir -p $(ECO1)/flat
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  ( cd $(ECO1_WORK) && FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=../flat/$$mode.$$corner.rpt \
	    FLAT_TOP_NETLIST=build/trf_top/final.v FLAT_TOP_SPEF=build/trf_top/final.$$corner.spef \
	    FLAT_LANE_NETLIST=build/trf_lane/final.v FLAT_LANE_SPEF=build/trf_lane/final.$$corner.spef \
	    $(PNR_RUN) flow/flat_timing.tcl > ../flat/$$mode.$$corner.log 2>&1 ) \
	    || { tail -n 20 $(ECO1)/flat/$$mode.$$corner.log; exit 1; }; \
	  for kind in setup hold; do \
	    slack=$$(sed -n "s/^flat: $$mode $$corner $$kind worst slack \(.*\) ns$$/\1/p" $(ECO1)/flat/$$mode.$$corner.log); \
	    item=flat-$$mode-$$corner-$$kind; \
	    if [ -z "$$slack" ]; then echo "$$item: no slack in $(ECO1)/flat/$$mode.$$corner.log"; failed=$$((failed + 1)); continue; fi; \
	    if awk "BEGIN { exit !($$slack < 0) }"; then echo "$$item $$slack ns FAILS"; failed=$$((failed + 1)); \
	    else echo "$$item $$slack ns"; fi; \
	  done; \
	done; done; test $$failed -eq 0

eco1-check-sram-hold: $(ECO1_TOP)/final.odb $(ECO1_LANE_VIEWS)
	$(MAKE) --no-print-directory check-sram-hold SRAM_HOLD_TOP=$(ECO1_TOP) SRAM_HOLD_LANE_VIEWS=$(ECO1_LANE)/views \
	  SRAM_HOLD_DIR=$(ECO1)/sram-hold

ECO1_PORT_TIMINGS := $(foreach corner,$(CHECK_VIEW_CORNERS),$(ECO1_TOP)/reports/port_timing.$(corner).tsv)

$(ECO1_PORT_TIMINGS): $(ECO1_TOP)/reports/port_timing.%.tsv: $(ECO1_TOP)/final.odb $(ECO1_TOP)/views/trf_top.%.lib \
  $(ECO1_LANE)/views/trf_lane.%.lib flow/trf_top/port_timing.tcl
	VIEW_CORNER=$* VIEW_BUILD_DIR=$(ECO1_TOP) LANE_VIEW_DIR=$(ECO1_LANE)/views PORT_TIMING=$@ \
	  $(PNR_RUN) flow/trf_top/port_timing.tcl > $(ECO1_TOP)/logs/port_timing.$*.log 2>&1 \
	  || { tail -n 30 $(ECO1_TOP)/logs/port_timing.$*.log; rm -f $@; exit 1; }

eco1-check-views: $(ECO1_PORT_TIMINGS) scripts/check_views.py
	$(VIEWS_CHECK) --pending signoff/pending $(foreach corner,$(CHECK_VIEW_CORNERS),--corner $(corner) \
	  $(ECO1_TOP)/reports/port_timing.$(corner).tsv $(ECO1_TOP)/views/trf_top.$(corner).lib) \
	  | tee $(ECO1_TOP)/reports/check_views.rpt; test $${PIPESTATUS[0]} -eq 0

# FEED POINTS
# The lane's drop at one placement's feed points; the committed sets must
# equal those of the routed lane and top.
ECO1_FEEDS := upright mirrored

eco1-feed-check: $(ECO1_LANE)/final.def $(ECO1_TOP)/final.def eco/feed_points.py
	mkdir -p $(ECO1)/feed
	@for placement in $(ECO1_FEEDS); do \
	  python3 eco/feed_points.py $(ECO1_LANE)/final.def $(ECO1_TOP)/final.def $$placement $(ECO1)/feed/$$placement.toml || exit 1; \
	  diff -q $(ECO1)/feed/$$placement.toml signoff/trf_lane_eco1.$$placement.toml \
	    || { echo "signoff/trf_lane_eco1.$$placement.toml differs from the routed layouts' feed points"; exit 1; }; \
	done

# SIGN-OFF
# Lock, design and bench, and the mutants, on the ECO's configurations; the
# whole runs, the lane first, outside CI. The lane's whole run feeds it at the
# upright lanes' strap pieces; a second run of its power and drop feeds it at
# the mirrored lanes'.
eco1-bench: $(ECO1)/patched.txt
	mkdir -p $(ECO1)/signoff-bench
	signoff run signoff/trf_lane_eco1.toml --only lock,design,bench --out $(ECO1)/signoff-bench/trf_lane_eco1 \
	  2>&1 | tee $(ECO1)/signoff-bench/trf_lane_eco1.log; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/trf_top_eco1.toml --only lock,design,bench --out $(ECO1)/signoff-bench/trf_top_eco1 \
	  2>&1 | tee $(ECO1)/signoff-bench/trf_top_eco1.log; test $${PIPESTATUS[0]} -eq 0

eco1-mutants: $(ECO1)/patched.txt
	mkdir -p $(ECO1)/signoff-mutants
	signoff run signoff/trf_lane_eco1.toml --only mutants -j 4 --out $(ECO1)/signoff-mutants/trf_lane_eco1 \
	  2>&1 | tee $(ECO1)/signoff-mutants/trf_lane_eco1.log; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/trf_top_eco1.toml --only mutants -j 4 --out $(ECO1)/signoff-mutants/trf_top_eco1 \
	  2>&1 | tee $(ECO1)/signoff-mutants/trf_top_eco1.log; test $${PIPESTATUS[0]} -eq 0

ECO1_CI_TARGETS := eco1-patch eco1-case eco1-case-frozen eco1-solver eco1-solver-frozen eco1-lane eco1-views eco1-top \
  eco1-equiv eco1-feed-check eco1-bench eco1-mutants
ECO1_SIGNOFF_TARGETS := $(ECO1_CI_TARGETS) eco1-synth eco1-check-clock-top eco1-flat-timing eco1-check-sram-hold eco1-check-views

eco1-ci: $(ECO1_CI_TARGETS)

eco1-signoff: $(ECO1_SIGNOFF_TARGETS)
	mkdir -p $(ECO1)/signoff-full
	signoff run signoff/trf_lane_eco1.toml 2>&1 | tee $(ECO1)/signoff-full/trf_lane_eco1.log; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/trf_lane_eco1.toml -D feed=mirrored --only power,ir --out $(ECO1)/signoff-full/trf_lane_eco1-mirrored \
	  2>&1 | tee $(ECO1)/signoff-full/trf_lane_eco1-mirrored.log; test $${PIPESTATUS[0]} -eq 0
	signoff run signoff/trf_top_eco1.toml 2>&1 | tee $(ECO1)/signoff-full/trf_top_eco1.log; test $${PIPESTATUS[0]} -eq 0
