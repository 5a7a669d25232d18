# PHYSICAL FLOW
# Each stage reads the database that the stage before it saved, and saves its
# own as ODB and DEF in build/LEVEL. Scripts and constraints enter a stage by
# content stamps, so it is redone only when their content changes. Netlists,
# views and databases that make rebuilds in the same run enter by date as well.
FLOW_LIB := flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/macros.tcl flow/lib/outline.tcl flow/lib/pins.tcl \
  flow/lib/clock_sinks.tcl flow/lib/clock_tree.tcl flow/lib/fine_balance.tcl
SRAM_LIBRARY := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
LANE_SDC := constraints/trf_lane.func.sdc
TOP_SDC := constraints/trf_top.func.sdc

LANE_PLACED := build/trf_lane/place.def
TOP_PLACED := build/trf_top/place.def

.PHONY: floorplan-lane power-lane place-lane clock-lane views-lane floorplan-top power-top place-top check-floorplan picture

# $(call pnr_stage,LEVEL,STAGE,NETLIST,SDC): one stage of one level, logged in build/LEVEL/logs
define pnr_stage
mkdir -p build/$(1)/logs
FLOW_NETLIST=$(3) FLOW_SDC=$(4) $(PNR_RUN) flow/$(1)/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }
grep -h '^$(2):' build/$(1)/logs/$(2).log
endef

# LANE
LANE_SETUP := $(FLOW_LIB) flow/trf_lane/setup.tcl $(LANE_SDC)
# The synthesized netlist enters the floorplan by date alone: in a clean
# checkout it does not exist yet when make reads the stamps.
LANE_FLOORPLAN_STAMP := $(call content_stamp,lane-floorplan,$(LANE_SETUP) flow/trf_lane/floorplan.tcl)
LANE_POWER_STAMP := $(call content_stamp,lane-power,$(LANE_SETUP) flow/trf_lane/power.tcl)
LANE_PLACE_STAMP := $(call content_stamp,lane-place,$(LANE_SETUP) flow/trf_lane/place.tcl)
LANE_SCAN_STAMP := $(call content_stamp,lane-scan,$(LANE_SETUP) flow/lib/stitch.tcl flow/trf_lane/scan.tcl)
LANE_CLOCK_STAMP := $(call content_stamp,lane-clock,$(LANE_SETUP) tools/pnr.mk tools/estimate_rules.tcl flow/trf_lane/tree.tcl flow/trf_lane/clock.tcl tests/power/duty_limits.tsv)
LANE_GROUTE_STAMP := $(call content_stamp,lane-groute,$(LANE_SETUP) flow/trf_lane/groute.tcl)
LANE_ROUTE_STAMP := $(call content_stamp,lane-route,$(LANE_SETUP) flow/trf_lane/antenna_check.tcl flow/trf_lane/route.tcl)
LANE_ECO_STAMP := $(call content_stamp,lane-eco,$(LANE_SETUP) tools/pnr.mk flow/trf_lane/tree.tcl flow/trf_lane/eco.tcl tests/power/duty_limits.tsv)
LANE_FINAL_STAMP := $(call content_stamp,lane-final,$(LANE_SETUP) flow/trf_lane/final.tcl)
LANE_GDS_STAMP := $(call content_stamp,lane-gds,flow/trf_lane/stream.py)

build/trf_lane/floorplan.odb: $(LANE_SYNTH) $(LANE_FLOORPLAN_STAMP)
	$(call pnr_stage,trf_lane,floorplan,$(LANE_SYNTH),$(LANE_SDC))

build/trf_lane/power.odb: build/trf_lane/floorplan.odb $(LANE_POWER_STAMP)
	$(call pnr_stage,trf_lane,power,$(LANE_SYNTH),$(LANE_SDC))

build/trf_lane/place.odb: build/trf_lane/power.odb $(LANE_PLACE_STAMP)
	$(call pnr_stage,trf_lane,place,$(LANE_SYNTH),$(LANE_SDC))

build/trf_lane/scan.odb: build/trf_lane/place.odb $(LANE_SCAN_STAMP)
	$(call pnr_stage,trf_lane,scan,$(LANE_SYNTH),$(LANE_SDC))

build/trf_lane/clock.odb: build/trf_lane/scan.odb $(LANE_CLOCK_STAMP)
	$(call pnr_stage,trf_lane,clock,$(LANE_SYNTH),$(LANE_SDC))

build/trf_lane/groute.odb: build/trf_lane/clock.odb $(LANE_GROUTE_STAMP)
	$(call pnr_stage,trf_lane,groute,$(LANE_SYNTH),$(LANE_SDC))

build/trf_lane/route.odb: build/trf_lane/groute.odb $(LANE_ROUTE_STAMP)
	$(call pnr_stage,trf_lane,route,$(LANE_SYNTH),$(LANE_SDC))

# The ECO stage balances the clock tree's branches again on the extracted
# routes, repairs setup, hold, slew and load that remain, and routes the
# changed nets again; with none left it only saves the stage.
build/trf_lane/eco.odb: build/trf_lane/route.odb $(LANE_ECO_STAMP)
	$(call pnr_stage,trf_lane,eco,$(LANE_SYNTH),$(LANE_SDC))

build/trf_lane/final.odb: build/trf_lane/eco.odb $(LANE_FINAL_STAMP)
	$(call pnr_stage,trf_lane,final,$(LANE_SYNTH),$(LANE_SDC))

# Each stage writes its DEF beside its database, and its log.
build/trf_lane/%.def: build/trf_lane/%.odb ;
build/trf_lane/logs/%.log: build/trf_lane/%.odb ;

# The GDS is streamed from the final DEF with the kit's cell layouts, and
# every pin shape is copied from the pin datatype (16) to the drawing one
# (20), where the top's wires land on it.
build/trf_lane/final.gds: build/trf_lane/final.def $(LANE_GDS_STAMP)
	klayout -zz -r flow/trf_lane/stream.py -rd def_file=build/trf_lane/final.def -rd gds_file=$@ \
	  > build/trf_lane/logs/stream.log 2>&1 || { tail -n 30 build/trf_lane/logs/stream.log; rm -f $@; exit 1; }
	grep -h '^stream:' build/trf_lane/logs/stream.log

floorplan-lane: build/trf_lane/floorplan.odb
power-lane: build/trf_lane/power.odb
place-lane: build/trf_lane/place.odb
stitch-lane: build/trf_lane/scan.odb
clock-lane: build/trf_lane/clock.odb
groute-lane: build/trf_lane/groute.odb
route-lane: build/trf_lane/route.odb
eco-lane: build/trf_lane/eco.odb
final-lane: build/trf_lane/final.odb
gds-lane: build/trf_lane/final.gds

.PHONY: stitch-lane groute-lane route-lane eco-lane final-lane gds-lane

# The scan checks read the routed lane.
LANE_SCAN_DEF := build/trf_lane/final.def

# LANE VIEWS
# The top reads the lane as a macro: its abstract, its netlist and one
# timing view for each corner, each written in a session of its own, from the
# routed lane.
LANE_VIEW_STAGE := final
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LANE_VIEWS := build/trf_lane/views/trf_lane.lef $(foreach corner,$(VIEW_CORNERS),build/trf_lane/views/trf_lane.$(corner).lib)
LANE_ABSTRACT_STAMP := $(call content_stamp,lane-abstract,flow/trf_lane/abstract.tcl)
LANE_TIMING_VIEW_STAMP := $(call content_stamp,lane-timing-view,flow/trf_lane/views.tcl $(LANE_SDC))

build/trf_lane/views/trf_lane.lef: build/trf_lane/$(LANE_VIEW_STAGE).odb $(LANE_ABSTRACT_STAMP)
	mkdir -p build/trf_lane/logs
	VIEW_STAGE=$(LANE_VIEW_STAGE) $(PNR_RUN) flow/trf_lane/abstract.tcl > build/trf_lane/logs/abstract.log 2>&1 \
	  || { tail -n 30 build/trf_lane/logs/abstract.log; exit 1; }

build/trf_lane/views/trf_lane.%.lib: build/trf_lane/$(LANE_VIEW_STAGE).odb $(LANE_TIMING_VIEW_STAMP)
	mkdir -p build/trf_lane/logs
	VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=$* FLOW_SDC=$(LANE_SDC) $(PNR_RUN) flow/trf_lane/views.tcl \
	  > build/trf_lane/logs/views.$*.log 2>&1 || { tail -n 30 build/trf_lane/logs/views.$*.log; exit 1; }

build/trf_lane/views/trf_lane.v: build/trf_lane/views/trf_lane.lef ;

views-lane: $(LANE_VIEWS) build/trf_lane/views/trf_lane.v

# TOP
# The SRAMs' run-time views drop the 0.04 ns transition limit of their
# address and mask pins, which no cell meets at the slow corner; the SDC
# holds every net to 0.5 ns instead.
SRAM_VIEWS := $(foreach sram,$(SRAMS),build/trf_top/views/$(sram)_TT_1p8V_25C.lib)

build/trf_top/views/%_TT_1p8V_25C.lib: $(SRAM_LIBRARY)/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The SRAMs' LEFs give their inputs no gate area, so the router's antenna
# check passes any wire into them. The run-time copies give each input the
# gate area of a small cell, 0.06 um2, and sign-off reads the same copies.
SRAM_LEFS := $(foreach sram,$(SRAMS),build/trf_top/views/$(sram).lef)

build/trf_top/views/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# The kit's cell LEF gives the antenna diode a gate area on its pin, which
# counts it as a gate and hides the nets that sign-off, reading the cells
# without it, finds over the ratio. The run-time copy drops it.
CELL_LEF_VIEW := build/trf_top/views/sky130_fd_sc_hd.lef

$(CELL_LEF_VIEW): $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	mkdir -p $(@D)
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/ {diode = 1} /^END sky130_fd_sc_hd__diode_2$$/ {diode = 0} \
	  !(diode && /ANTENNAGATEAREA/)' $< > $@

TOP_SETUP := $(FLOW_LIB) flow/trf_top/setup.tcl $(TOP_SDC) tools/pnr.mk
TOP_FLOORPLAN_STAMP := $(call content_stamp,top-floorplan,$(TOP_SETUP) flow/trf_top/floorplan.tcl)
TOP_POWER_STAMP := $(call content_stamp,top-power,$(TOP_SETUP) flow/trf_top/power.tcl)
TOP_PLACE_STAMP := $(call content_stamp,top-place,$(TOP_SETUP) flow/trf_top/place.tcl)
TOP_STITCH_STAMP := $(call content_stamp,top-stitch,$(TOP_SETUP) flow/lib/stitch.tcl flow/trf_top/stitch.tcl)
TOP_CLOCK_STAMP := $(call content_stamp,top-clock,$(TOP_SETUP) flow/trf_top/htree.tcl flow/trf_top/clock.tcl)
TOP_HOLD_STAMP := $(call content_stamp,top-hold,$(TOP_SETUP) constraints/trf_top.shift.sdc flow/trf_top/htree.tcl flow/trf_top/hold.tcl)
TOP_GROUTE_STAMP := $(call content_stamp,top-groute,$(TOP_SETUP) flow/trf_top/htree.tcl flow/trf_top/groute.tcl)
TOP_ROUTE_STAMP := $(call content_stamp,top-route,$(TOP_SETUP) flow/trf_top/routing.tcl flow/trf_top/htree.tcl flow/trf_top/antenna_check.tcl flow/trf_top/route.tcl)
TOP_ECO_STAMP := $(call content_stamp,top-eco,$(TOP_SETUP) constraints/trf_top.shift.sdc flow/trf_top/routing.tcl flow/trf_top/htree.tcl flow/trf_top/antenna_check.tcl flow/trf_top/eco.tcl)
TOP_FINAL_STAMP := $(call content_stamp,top-final,$(TOP_SETUP) flow/trf_top/final.tcl)
TOP_GDS_STAMP := $(call content_stamp,top-gds,flow/trf_top/stream.py)

build/trf_top/floorplan.odb: $(TOP_SYNTH) $(LANE_VIEWS) $(SRAM_VIEWS) $(SRAM_LEFS) $(CELL_LEF_VIEW) $(TOP_FLOORPLAN_STAMP)
	$(call pnr_stage,trf_top,floorplan,$(TOP_SYNTH),$(TOP_SDC))

build/trf_top/power.odb: build/trf_top/floorplan.odb $(TOP_POWER_STAMP)
	$(call pnr_stage,trf_top,power,$(TOP_SYNTH),$(TOP_SDC))

build/trf_top/place.odb: build/trf_top/power.odb $(TOP_PLACE_STAMP)
	$(call pnr_stage,trf_top,place,$(TOP_SYNTH),$(TOP_SDC))

build/trf_top/stitch.odb: build/trf_top/place.odb $(TOP_STITCH_STAMP)
	$(call pnr_stage,trf_top,stitch,$(TOP_SYNTH),$(TOP_SDC))

# The tree is balanced to the insertion that the lane's clock stage reports.
build/trf_top/clock.odb: build/trf_top/stitch.odb build/trf_lane/logs/clock.log $(TOP_CLOCK_STAMP)
	$(call pnr_stage,trf_top,clock,$(TOP_SYNTH),$(TOP_SDC))

# Hold is repaired in shift mode first, then in the functional mode with the
# routes.
build/trf_top/hold.odb: build/trf_top/clock.odb $(TOP_HOLD_STAMP)
	$(call pnr_stage,trf_top,hold,$(TOP_SYNTH),constraints/trf_top.shift.sdc)

build/trf_top/groute.odb: build/trf_top/hold.odb build/trf_lane/logs/final.log $(TOP_GROUTE_STAMP)
	$(call pnr_stage,trf_top,groute,$(TOP_SYNTH),$(TOP_SDC))

build/trf_top/route.odb: build/trf_top/groute.odb $(TOP_ROUTE_STAMP)
	$(call pnr_stage,trf_top,route,$(TOP_SYNTH),$(TOP_SDC))

# The ECO stage repairs slew and load that remain on the extracted routes,
# and routes the changed nets again; with none left it only saves the stage.
# A repaired net can come out of its new route over a limit again, so the
# stage runs in rounds, each on what the step before it extracted. A round
# checks the functional mode, then shift mode, whose constraints time the
# reset and scan ports as data; the stage ends with a round in which
# neither repairs anything, after at most four rounds.
ECO_ROUNDS := 0 1 2 3
ECO_MODES := func shift

build/trf_top/eco.odb: build/trf_top/route.odb $(TOP_ECO_STAMP)
	mkdir -p build/trf_top/logs
	rm -f build/trf_top/logs/eco.*.log
	@step=0; for round in $(ECO_ROUNDS); do \
	  repaired=0; \
	  for mode in $(ECO_MODES); do \
	    log=build/trf_top/logs/eco.$$step.log; \
	    ECO_ROUND=$$round ECO_STEP=$$step FLOW_NETLIST=$(TOP_SYNTH) FLOW_SDC=constraints/trf_top.$$mode.sdc \
	      $(PNR_RUN) flow/trf_top/eco.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	    grep -h '^eco:' $$log; \
	    grep -q '^eco: round [0-9]* [a-z]* clean' $$log || repaired=1; \
	    step=$$((step + 1)); \
	  done; \
	  if [ $$repaired -eq 0 ]; then break; fi; \
	done; cat $$(ls build/trf_top/logs/eco.[0-9]*.log | sort -t. -k2 -n) > build/trf_top/logs/eco.log; \
	if [ $$repaired -ne 0 ]; then echo "eco: still repairing after $(words $(ECO_ROUNDS)) rounds"; exit 1; fi
	touch $@

build/trf_top/final.odb: build/trf_top/eco.odb $(TOP_FINAL_STAMP)
	$(call pnr_stage,trf_top,final,$(TOP_SYNTH),$(TOP_SDC))

build/trf_top/%.def: build/trf_top/%.odb ;

# The top's GDS holds the SRAMs' and the routed lane's layouts.
build/trf_top/final.gds: build/trf_top/final.def build/trf_lane/final.gds $(TOP_GDS_STAMP)
	klayout -zz -r flow/trf_top/stream.py -rd def_file=build/trf_top/final.def -rd gds_file=$@ \
	  -rd lane_gds=build/trf_lane/final.gds -rd lane_lef=build/trf_lane/views/trf_lane.lef \
	  > build/trf_top/logs/stream.log 2>&1 || { tail -n 30 build/trf_top/logs/stream.log; rm -f $@; exit 1; }
	grep -h '^stream:' build/trf_top/logs/stream.log

floorplan-top: build/trf_top/floorplan.odb
power-top: build/trf_top/power.odb
place-top: build/trf_top/place.odb
stitch-top: build/trf_top/stitch.odb
clock-top: build/trf_top/clock.odb
hold-top: build/trf_top/hold.odb
groute-top: build/trf_top/groute.odb
route-top: build/trf_top/route.odb
eco-top: build/trf_top/eco.odb
final-top: build/trf_top/final.odb
gds-top: build/trf_top/final.gds

.PHONY: stitch-top clock-top hold-top groute-top route-top eco-top final-top gds-top check-clock-top

# The scan checks and equivalence read the routed top.
TOP_SCAN_DEF := build/trf_top/final.def
TOP_LAST_NETLIST := build/trf_top/final.v

# CLOCK CHECK
# Tap spread, insertion, skew over both levels and hold cell area, on the
# routed top, with its slow corner's extracted parasitics, and the lane's
# insertion from the report of its final stage, routed and extracted.
TOP_CLOCK_CHECK_STAGE := final
# The lane's clock arrivals at its registers, nominal at ss on its routed
# and extracted layout, which the clock check adds to the taps.
LANE_CLOCK_LEAVES := build/trf_lane/reports/clock_leaves.tsv
$(LANE_CLOCK_LEAVES): build/trf_lane/final.odb flow/clock_leaves.tcl
	CLOCK_LEAVES_DB=build/trf_lane/final.odb CLOCK_LEAVES_SPEF=build/trf_lane/final.ss_100C_1v60.spef CLOCK_LEAVES_OUT=$@ \
	  FLOW_SDC=$(LANE_SDC) $(PNR_RUN) flow/clock_leaves.tcl > build/trf_lane/logs/clock_leaves.log 2>&1 \
	  || { tail -n 20 build/trf_lane/logs/clock_leaves.log; exit 1; }
	grep -h '^clock leaves:' build/trf_lane/logs/clock_leaves.log

# CLOCK STAGES (design review R29)
# The lane's clock network stage by stage at ss, nominal: the clock stage's
# estimate on the kit's rules, as it balances, against the routed and
# extracted lane before the ECO and after it; scripts/clock_stages.py sets
# them side by side by branch. Only figures: nothing is judged here.
LANE_CLOCK_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
LANE_CLOCK_STAGES := $(foreach kind,clock route final,build/trf_lane/reports/clock_stages.$(kind).tsv)
build/trf_lane/reports/clock_stages.clock.tsv: build/trf_lane/clock.odb flow/clock_stages.tcl tools/estimate_rules.tcl
	mkdir -p build/trf_lane/reports build/trf_lane/logs
	CLOCK_STAGES_DB=$< CLOCK_STAGES_SPEF= CLOCK_STAGES_RULES=$(LANE_CLOCK_RULES) CLOCK_STAGES_OUT=$@ FLOW_SDC=$(LANE_SDC) \
	  $(PNR_RUN) flow/clock_stages.tcl > build/trf_lane/logs/clock_stages.clock.log 2>&1 \
	  || { tail -n 20 build/trf_lane/logs/clock_stages.clock.log; exit 1; }
build/trf_lane/reports/clock_stages.%.tsv: build/trf_lane/%.odb flow/clock_stages.tcl
	mkdir -p build/trf_lane/reports build/trf_lane/logs
	CLOCK_STAGES_DB=$< CLOCK_STAGES_SPEF=build/trf_lane/$*.ss_100C_1v60.spef CLOCK_STAGES_OUT=$@ FLOW_SDC=$(LANE_SDC) \
	  $(PNR_RUN) flow/clock_stages.tcl > build/trf_lane/logs/clock_stages.$*.log 2>&1 \
	  || { tail -n 20 build/trf_lane/logs/clock_stages.$*.log; exit 1; }

clock-stages: $(LANE_CLOCK_STAGES) scripts/clock_stages.py
	python3 scripts/clock_stages.py build/trf_lane/reports/clock_stages.clock.tsv build/trf_lane/reports/clock_stages.route.tsv \
	  --branches build/trf_lane/reports/clock_stages.branches.tsv
	python3 scripts/clock_stages.py build/trf_lane/reports/clock_stages.route.tsv build/trf_lane/reports/clock_stages.final.tsv \
	  --branches build/trf_lane/reports/clock_stages.eco.tsv

# A table that lacks a register pin of the other is refused.
clock-stages-bad: $(LANE_CLOCK_STAGES) scripts/clock_stages.py
	mkdir -p build/clock-stages-bad
	awk -F'\t' '!($$1 == "sink" && !seen++)' build/trf_lane/reports/clock_stages.route.tsv > build/clock-stages-bad/route.tsv
	@if python3 scripts/clock_stages.py build/trf_lane/reports/clock_stages.clock.tsv build/clock-stages-bad/route.tsv \
	  > build/clock-stages-bad/out.txt 2>&1; then echo "clock stages passed a table without one register pin"; exit 1; fi
	grep "clock stages: ERROR the tables' register pins differ" build/clock-stages-bad/out.txt
	@echo "clock stages stop on a table without one register pin"

.PHONY: clock-stages clock-stages-bad

check-clock-top: build/trf_top/$(TOP_CLOCK_CHECK_STAGE).odb build/trf_lane/logs/final.log $(LANE_CLOCK_LEAVES) flow/trf_top/check_clock.tcl
	CHECK_DB=build/trf_top/$(TOP_CLOCK_CHECK_STAGE).odb CHECK_SPEF=build/trf_top/$(TOP_CLOCK_CHECK_STAGE).ss_100C_1v60.spef \
	  LANE_CLOCK_LOG=build/trf_lane/logs/final.log LANE_CLOCK_LEAVES=$(LANE_CLOCK_LEAVES) LANE_HOLD_REPORT=build/trf_lane/reports/hold_cells.rpt \
	  CHECK_REPORT=build/trf_top/reports/check_clock.rpt FLOW_SDC=$(TOP_SDC) $(PNR_RUN) flow/trf_top/check_clock.tcl \
	  > build/trf_top/logs/check_clock.log 2>&1; status=$$?; grep -h '^PASS\|^FAIL\|^MISS\|^CLOCK' build/trf_top/logs/check_clock.log; exit $$status

# FLAT TIMING
# Both levels as gates with their parasitics, one session for each mode and
# corner: the top and the lanes from their routed and extracted layouts. A
# negative slack fails the target unless tb/pending lists it, and a
# listed one that passes fails it too.
TOP_FLAT_STAGE := final
FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
FLAT_MODES := func shift

flat-timing: build/trf_top/$(TOP_FLAT_STAGE).odb build/trf_lane/final.v flow/flat_timing.tcl
	mkdir -p build/flat
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=build/flat/$$mode.$$corner.rpt \
	    FLAT_TOP_NETLIST=build/trf_top/$(TOP_FLAT_STAGE).v FLAT_TOP_SPEF=build/trf_top/$(TOP_FLAT_STAGE).$$corner.spef \
	    FLAT_LANE_NETLIST=build/trf_lane/final.v FLAT_LANE_SPEF=build/trf_lane/final.$$corner.spef \
	    $(PNR_RUN) flow/flat_timing.tcl > build/flat/$$mode.$$corner.log 2>&1 \
	    || { tail -n 20 build/flat/$$mode.$$corner.log; exit 1; }; \
	  for kind in setup hold; do \
	    slack=$$(sed -n "s/^flat: $$mode $$corner $$kind worst slack \(.*\) ns$$/\1/p" build/flat/$$mode.$$corner.log); \
	    item=flat-$$mode-$$corner-$$kind; \
	    if [ -z "$$slack" ]; then echo "$$item: no slack in build/flat/$$mode.$$corner.log"; failed=$$((failed + 1)); continue; fi; \
	    if grep -q "^$$item\s" tb/pending; then listed=yes; else listed=no; fi; \
	    if awk "BEGIN { exit !($$slack < 0) }"; then \
	      if [ $$listed = yes ]; then echo "$$item $$slack ns, a listed miss"; else echo "$$item $$slack ns FAILS"; failed=$$((failed + 1)); fi; \
	    elif [ $$listed = yes ]; then echo "$$item $$slack ns passes but stands in tb/pending"; failed=$$((failed + 1)); \
	    else echo "$$item $$slack ns"; fi; \
	  done; \
	done; done; test $$failed -eq 0

.PHONY: flat-timing

# CLOCK INSERTION
# Earliest, mean and latest clock arrival over every sink of both levels at
# each corner, from the views' extractions, for the chip's tree.
INSERTION_REPORTS := $(foreach corner,$(VIEW_CORNERS),build/flat/clock_insertion.$(corner).rpt)
build/flat/clock_insertion.%.rpt: build/trf_top/views/trf_top.%.spef build/trf_lane/views/trf_lane.%.lib build/trf_top/final.v \
    build/trf_lane/final.v flow/clock_insertion.tcl
	mkdir -p build/flat
	INSERTION_CORNER=$* INSERTION_REPORT=$@ INSERTION_TOP_NETLIST=build/trf_top/final.v \
	  INSERTION_TOP_SPEF=build/trf_top/views/trf_top.$*.spef INSERTION_LANE_NETLIST=build/trf_lane/final.v \
	  INSERTION_LANE_SPEF=build/trf_lane/views/trf_lane.$*.spef $(PNR_RUN) flow/clock_insertion.tcl \
	  > build/flat/clock_insertion.$*.log 2>&1 || { tail -n 20 build/flat/clock_insertion.$*.log; exit 1; }
	cat $@

clock-insertion: $(INSERTION_REPORTS)

.PHONY: clock-insertion

# FLOORPLAN AND SCAN CHECK
# Fails on a level that breaks the floorplan or scan targets: the lane at its
# floorplan stage (outline, start utilization) and after placement, the top
# after placement.
check-floorplan: build/trf_lane/floorplan.odb build/trf_lane/place.odb build/trf_top/place.odb
	CHECK_LEVEL=trf_lane CHECK_STAGE=floorplan CHECK_DB=build/trf_lane/floorplan.odb $(PNR_RUN) flow/check_floorplan.tcl
	CHECK_LEVEL=trf_lane CHECK_STAGE=place CHECK_DB=build/trf_lane/place.odb $(PNR_RUN) flow/check_floorplan.tcl
	CHECK_LEVEL=trf_top CHECK_STAGE=place CHECK_DB=build/trf_top/place.odb $(PNR_RUN) flow/check_floorplan.tcl

# The check must fail on a lane one row taller than its outline.
check-floorplan-bad: build/trf_lane/floorplan.odb tests/floorplan/one_row_off.tcl flow/check_floorplan.tcl
	mkdir -p build/floorplan-bad
	CHECK_SOURCE_DB=build/trf_lane/floorplan.odb CHECK_BAD_DB=build/floorplan-bad/floorplan.odb \
	  $(PNR_RUN) tests/floorplan/one_row_off.tcl > build/floorplan-bad/make.log 2>&1 || { tail -n 20 build/floorplan-bad/make.log; exit 1; }
	if CHECK_LEVEL=trf_lane CHECK_STAGE=floorplan CHECK_DB=build/floorplan-bad/floorplan.odb $(PNR_RUN) flow/check_floorplan.tcl \
	  > build/floorplan-bad/check.log 2>&1; then echo "the floorplan check passed a lane one row off"; exit 1; fi
	grep '^FAIL outline' build/floorplan-bad/check.log

.PHONY: check-floorplan-bad

# CLOCK TREE ON A FAR TAP
# The tree script must stop when a branch lands later than its target: here
# the north channel's groups beside lane 1 are fed from tap 0.
check-clock-far-tap: build/trf_top/stitch.odb build/trf_lane/logs/clock.log tests/clock/far_tap.tcl $(FLOW_LIB) flow/trf_top/htree.tcl
	mkdir -p build/clock-far-tap
	FLOW_NETLIST=$(TOP_SYNTH) FLOW_SDC=$(TOP_SDC) $(PNR_RUN) tests/clock/far_tap.tcl > build/clock-far-tap/make.log 2>&1 \
	  || { tail -n 20 build/clock-far-tap/make.log; exit 1; }
	grep -h '^PASS\|branches land later' build/clock-far-tap/make.log

.PHONY: check-clock-far-tap

# The lane's tree must stop too when it is aimed below its latest branch.
check-clock-lane-late: build/trf_lane/scan.odb tests/clock/lane_late.tcl $(FLOW_LIB) flow/trf_lane/tree.tcl
	mkdir -p build/clock-lane-late
	FLOW_NETLIST=$(LANE_SYNTH) FLOW_SDC=$(LANE_SDC) $(PNR_RUN) tests/clock/lane_late.tcl > build/clock-lane-late/make.log 2>&1 \
	  || { tail -n 20 build/clock-lane-late/make.log; exit 1; }
	grep -h '^PASS\|branches land later' build/clock-lane-late/make.log | cut -c1-300

.PHONY: check-clock-lane-late

# The clock check must give no credit to a pair of sinks that share no clock
# cell, as when a register takes its clock straight from the port, and must
# fail on the skew when no pending list names it.
check-clock-shared-bad: build/trf_top/$(TOP_CLOCK_CHECK_STAGE).odb build/trf_lane/logs/final.log $(LANE_CLOCK_LEAVES) flow/trf_top/check_clock.tcl tests/clock/no_shared.tcl
	mkdir -p build/clock-shared-bad
	CHECK_SOURCE_DB=build/trf_top/$(TOP_CLOCK_CHECK_STAGE).odb CHECK_BAD_DB=build/clock-shared-bad/final.odb \
	  $(PNR_RUN) tests/clock/no_shared.tcl > build/clock-shared-bad/make.log 2>&1 || { tail -n 20 build/clock-shared-bad/make.log; exit 1; }
	if CHECK_DB=build/clock-shared-bad/final.odb CHECK_SPEF= CHECK_PENDING=/dev/null \
	  LANE_CLOCK_LOG=build/trf_lane/logs/final.log LANE_CLOCK_LEAVES=$(LANE_CLOCK_LEAVES) LANE_HOLD_REPORT=build/trf_lane/reports/hold_cells.rpt \
	  CHECK_REPORT=build/clock-shared-bad/check_clock.rpt FLOW_SDC=$(TOP_SDC) $(PNR_RUN) flow/trf_top/check_clock.tcl \
	  > build/clock-shared-bad/check.log 2>&1; then echo "the clock check passed a register clocked from the port"; exit 1; fi
	grep -h '^FAIL skew: .* to u_reset_sync.drive_q.* early, with 0.000 ns of credit to port' build/clock-shared-bad/check.log | cut -c1-200

.PHONY: check-clock-shared-bad

# CLOCK WIRE
# Routed length of both levels' clock nets, in all and by layer, for the
# run records.
clock-wire: build/trf_lane/final.odb build/trf_top/final.odb flow/clock_wire.tcl scripts/clock_layers.py
	@for level in trf_lane trf_top; do \
	  CLOCK_WIRE_DB=build/$$level/final.odb $(PNR_RUN) flow/clock_wire.tcl > build/$$level/logs/clock_wire.log 2>&1 \
	    || { tail -n 5 build/$$level/logs/clock_wire.log; exit 1; }; \
	  grep -h '^clock wire:' build/$$level/logs/clock_wire.log; \
	  python3 scripts/clock_layers.py build/$$level/final.def || exit 1; done

.PHONY: clock-wire

# CLOCK MAP
# The lane's clock tree drawn from its routed database, for the run records.
# Release 1.5's and release 1.6's maps stay beside their run records, as
# those releases drew them.
runs/lane-clock-lateness.svg: build/trf_lane/final.odb flow/clock_map.tcl
	CLOCK_MAP_DB=build/trf_lane/final.odb CLOCK_MAP_SVG=$@ CLOCK_MAP_TITLE="trf_lane, release 1.7" \
	  $(PNR_RUN) flow/clock_map.tcl > build/trf_lane/logs/clock_map.log 2>&1 || { tail -n 5 build/trf_lane/logs/clock_map.log; exit 1; }
	grep -h '^clock map:' build/trf_lane/logs/clock_map.log

clock-map: runs/lane-clock-lateness.svg

.PHONY: clock-map

# PICTURE
# OpenROAD draws the routed top from its DEF.
build/trf_top/final.png: build/trf_top/final.odb flow/picture.tcl
	PICTURE_DEF=build/trf_top/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl > build/trf_top/logs/picture.log 2>&1 \
	  || { tail -n 30 build/trf_top/logs/picture.log; exit 1; }

picture: build/trf_top/final.png
