# HAND-OFF VIEWS
# Each level hands on its GDS, a LEF abstract, its netlist with and without
# supply pins, a Liberty view and an extraction for each corner, and the
# constraints of each mode. The top's views are what the chip integrates.
# The lane's abstract, plain netlist and timing views are made by the lane's
# flow, because the top reads them.
VIEW_MODES := func shift

.PHONY: views views-top check-views check-views-bad

# LANE
LANE_NETLIST_STAMP := $(call content_stamp,lane-netlist,flow/trf_lane/netlist.tcl)
LANE_MODE_SDC_STAMP := $(call content_stamp,lane-mode-sdc,flow/mode_sdc.tcl $(foreach mode,$(VIEW_MODES),constraints/trf_lane.$(mode).sdc))
LANE_MODE_SDCS := $(foreach mode,$(VIEW_MODES),build/trf_lane/views/trf_lane.$(mode).sdc)

build/trf_lane/views/trf_lane.pg.v: build/trf_lane/$(LANE_VIEW_STAGE).odb $(LANE_NETLIST_STAMP)
	mkdir -p build/trf_lane/logs
	VIEW_STAGE=$(LANE_VIEW_STAGE) $(PNR_RUN) flow/trf_lane/netlist.tcl > build/trf_lane/logs/netlist.log 2>&1 \
	  || { tail -n 30 build/trf_lane/logs/netlist.log; exit 1; }

# A mode's hand-off SDC names the register at the mean clock arrival of the
# routed and extracted layout, where the project's SDC finds it at run time.
$(LANE_MODE_SDCS): build/trf_lane/views/trf_lane.%.sdc: build/trf_lane/final.odb $(LANE_MODE_SDC_STAMP)
	mkdir -p build/trf_lane/logs
	VIEW_LEVEL=trf_lane VIEW_MODE=$* FLOW_SDC=constraints/trf_lane.$*.sdc $(PNR_RUN) flow/mode_sdc.tcl \
	  > build/trf_lane/logs/mode_sdc.$*.log 2>&1 || { tail -n 30 build/trf_lane/logs/mode_sdc.$*.log; exit 1; }
	grep -h '^mode sdc:' build/trf_lane/logs/mode_sdc.$*.log

build/trf_lane/views/trf_lane.gds: build/trf_lane/final.gds
	cp $< $@

views-lane: build/trf_lane/views/trf_lane.pg.v $(LANE_MODE_SDCS) build/trf_lane/views/trf_lane.gds

# TOP
TOP_TIMING_VIEW_STAMP := $(call content_stamp,top-timing-view,flow/trf_top/views.tcl $(TOP_SDC))
TOP_ABSTRACT_STAMP := $(call content_stamp,top-abstract,flow/trf_top/abstract.tcl)
TOP_MODE_SDC_STAMP := $(call content_stamp,top-mode-sdc,flow/mode_sdc.tcl $(foreach mode,$(VIEW_MODES),constraints/trf_top.$(mode).sdc))
TOP_TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),build/trf_top/views/trf_top.$(corner).lib)
TOP_VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),build/trf_top/views/trf_top.$(corner).spef)
TOP_MODE_SDCS := $(foreach mode,$(VIEW_MODES),build/trf_top/views/trf_top.$(mode).sdc)
TOP_NETLISTS := build/trf_top/views/trf_top.v build/trf_top/views/trf_top.pg.v

# One session a corner, from the routed top with its propagated clock and
# its own extraction at the corner, which it also hands on as SPEF.
$(TOP_TIMING_VIEWS): build/trf_top/views/trf_top.%.lib: build/trf_top/final.odb build/trf_lane/views/trf_lane.%.lib \
  $(SRAM_VIEWS) $(TOP_TIMING_VIEW_STAMP)
	mkdir -p build/trf_top/logs
	VIEW_CORNER=$* FLOW_SDC=$(TOP_SDC) $(PNR_RUN) flow/trf_top/views.tcl > build/trf_top/logs/views.$*.log 2>&1 \
	  || { tail -n 30 build/trf_top/logs/views.$*.log; exit 1; }

$(TOP_VIEW_SPEFS): build/trf_top/views/trf_top.%.spef: build/trf_top/views/trf_top.%.lib ;

build/trf_top/views/trf_top.lef: build/trf_top/final.odb $(TOP_ABSTRACT_STAMP)
	mkdir -p build/trf_top/logs
	$(PNR_RUN) flow/trf_top/abstract.tcl > build/trf_top/logs/abstract.log 2>&1 \
	  || { tail -n 30 build/trf_top/logs/abstract.log; exit 1; }

$(TOP_NETLISTS): build/trf_top/views/trf_top.lef ;

$(TOP_MODE_SDCS): build/trf_top/views/trf_top.%.sdc: build/trf_top/final.odb $(LANE_VIEWS) $(SRAM_VIEWS) $(TOP_MODE_SDC_STAMP)
	mkdir -p build/trf_top/logs
	VIEW_LEVEL=trf_top VIEW_MODE=$* FLOW_SDC=constraints/trf_top.$*.sdc $(PNR_RUN) flow/mode_sdc.tcl \
	  > build/trf_top/logs/mode_sdc.$*.log 2>&1 || { tail -n 30 build/trf_top/logs/mode_sdc.$*.log; exit 1; }
	grep -h '^mode sdc:' build/trf_top/logs/mode_sdc.$*.log

# The top's GDS already holds the lanes' and the SRAMs' layouts.
build/trf_top/views/trf_top.gds: build/trf_top/final.gds
	cp $< $@

views-top: $(TOP_TIMING_VIEWS) $(TOP_VIEW_SPEFS) build/trf_top/views/trf_top.lef $(TOP_NETLISTS) $(TOP_MODE_SDCS) \
  build/trf_top/views/trf_top.gds

views: views-lane views-top

# VIEW CHECK
# The top's Liberty views against the top's own timing of its routed and
# extracted layout, port group by port group, at the slow and fast corners.
# A port group that disagrees fails the target unless tb/pending lists
# it as views-CORNER-GROUP, and a listed one that agrees fails it too.
CHECK_VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
PORT_TIMING_STAMP := $(call content_stamp,top-port-timing,flow/trf_top/port_timing.tcl)
PORT_TIMINGS := $(foreach corner,$(CHECK_VIEW_CORNERS),build/trf_top/reports/port_timing.$(corner).tsv)
VIEWS_CHECK := python3 scripts/check_views.py --cell trf_top

$(PORT_TIMINGS): build/trf_top/reports/port_timing.%.tsv: build/trf_top/final.odb build/trf_top/views/trf_top.%.lib \
  build/trf_lane/views/trf_lane.%.lib $(SRAM_VIEWS) $(PORT_TIMING_STAMP)
	mkdir -p build/trf_top/reports build/trf_top/logs
	VIEW_CORNER=$* PORT_TIMING=$@ $(PNR_RUN) flow/trf_top/port_timing.tcl > build/trf_top/logs/port_timing.$*.log 2>&1 \
	  || { tail -n 30 build/trf_top/logs/port_timing.$*.log; rm -f $@; exit 1; }

check-views: $(PORT_TIMINGS) $(foreach corner,$(CHECK_VIEW_CORNERS),build/trf_top/views/trf_top.$(corner).lib) scripts/check_views.py
	$(VIEWS_CHECK) --pending tb/pending $(foreach corner,$(CHECK_VIEW_CORNERS),--corner $(corner) \
	  build/trf_top/reports/port_timing.$(corner).tsv build/trf_top/views/trf_top.$(corner).lib) \
	  | tee build/trf_top/reports/check_views.rpt; test $${PIPESTATUS[0]} -eq 0

# SPOILED VIEWS
# Each case spoils a copy of one view, and passes only if the check fails
# with the line that the case names.
VIEWS_BAD_CASES := setup-scaled arc-missing corner-swapped
VIEWS_BAD_DIR := build/trf_top/check-views-bad

check-views-bad: $(PORT_TIMINGS) $(foreach corner,$(CHECK_VIEW_CORNERS),build/trf_top/views/trf_top.$(corner).lib) \
  scripts/check_views.py tests/views/make_bad.py
	@failed=0; for case in $(VIEWS_BAD_CASES); do \
	  folder=$(VIEWS_BAD_DIR)/$$case; \
	  python3 tests/views/make_bad.py $$case build/trf_top/views/trf_top.ss_100C_1v60.lib \
	    build/trf_top/views/trf_top.ff_n40C_1v95.lib $$folder || exit 1; \
	  $(VIEWS_CHECK) $(foreach corner,$(CHECK_VIEW_CORNERS),--corner $(corner) \
	    build/trf_top/reports/port_timing.$(corner).tsv $$folder/trf_top.$(corner).lib) > $$folder/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -qE -f $$folder/expect $$folder/check.log; then \
	    echo "$$case: caught, $$(grep -E -f $$folder/expect $$folder/check.log | cut -c 1-200)"; \
	  else \
	    echo "$$case: exit $$status, expected 1 with a line matching $$(cat $$folder/expect), see $$folder/check.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(VIEWS_BAD_CASES)) spoiled views not caught"; test $$failed -eq 0
