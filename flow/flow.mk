# PHYSICAL FLOW
# Each stage reads the database that the stage before it saved, and saves its
# own as ODB and DEF in build/LEVEL. Scripts and constraints enter a stage by
# content stamps, so it is redone only when their content changes. Netlists,
# views and databases that make rebuilds in the same run enter by date as well.
FLOW_LIB := flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/macros.tcl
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
LANE_FLOORPLAN_STAMP := $(call content_stamp,lane-floorplan,$(LANE_SETUP) flow/trf_lane/floorplan.tcl $(LANE_SYNTH))
LANE_POWER_STAMP := $(call content_stamp,lane-power,$(LANE_SETUP) flow/trf_lane/power.tcl)
LANE_PLACE_STAMP := $(call content_stamp,lane-place,$(LANE_SETUP) flow/trf_lane/place.tcl)
LANE_CLOCK_STAMP := $(call content_stamp,lane-clock,$(LANE_SETUP) flow/trf_lane/clock.tcl)

build/trf_lane/floorplan.odb: $(LANE_SYNTH) $(LANE_FLOORPLAN_STAMP)
	$(call pnr_stage,trf_lane,floorplan,$(LANE_SYNTH),$(LANE_SDC))

build/trf_lane/power.odb: build/trf_lane/floorplan.odb $(LANE_POWER_STAMP)
	$(call pnr_stage,trf_lane,power,$(LANE_SYNTH),$(LANE_SDC))

build/trf_lane/place.odb: build/trf_lane/power.odb $(LANE_PLACE_STAMP)
	$(call pnr_stage,trf_lane,place,$(LANE_SYNTH),$(LANE_SDC))

build/trf_lane/clock.odb: build/trf_lane/place.odb $(LANE_CLOCK_STAMP)
	$(call pnr_stage,trf_lane,clock,$(LANE_SYNTH),$(LANE_SDC))

floorplan-lane: build/trf_lane/floorplan.odb
power-lane: build/trf_lane/power.odb
place-lane: build/trf_lane/place.odb
clock-lane: build/trf_lane/clock.odb

# LANE VIEWS
# The top reads the lane as a macro: its abstract and one timing view for
# each corner, each written in a session of its own, from the placed lane
# until the lane is routed.
LANE_VIEW_STAGE := place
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

views-lane: $(LANE_VIEWS)

# TOP
# The SRAMs' run-time views drop the 0.04 ns transition limit of their
# address and mask pins, which no cell meets at the slow corner; the SDC
# holds every net to 0.5 ns instead.
SRAM_VIEWS := $(foreach sram,$(SRAMS),build/trf_top/views/$(sram)_TT_1p8V_25C.lib)

build/trf_top/views/%_TT_1p8V_25C.lib: $(SRAM_LIBRARY)/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

TOP_SETUP := $(FLOW_LIB) flow/trf_top/setup.tcl $(TOP_SDC)
TOP_FLOORPLAN_STAMP := $(call content_stamp,top-floorplan,$(TOP_SETUP) flow/trf_top/floorplan.tcl $(TOP_SYNTH))
TOP_POWER_STAMP := $(call content_stamp,top-power,$(TOP_SETUP) flow/trf_top/power.tcl)
TOP_PLACE_STAMP := $(call content_stamp,top-place,$(TOP_SETUP) flow/trf_top/place.tcl)

build/trf_top/floorplan.odb: $(TOP_SYNTH) $(LANE_VIEWS) $(SRAM_VIEWS) $(TOP_FLOORPLAN_STAMP)
	$(call pnr_stage,trf_top,floorplan,$(TOP_SYNTH),$(TOP_SDC))

build/trf_top/power.odb: build/trf_top/floorplan.odb $(TOP_POWER_STAMP)
	$(call pnr_stage,trf_top,power,$(TOP_SYNTH),$(TOP_SDC))

build/trf_top/place.odb: build/trf_top/power.odb $(TOP_PLACE_STAMP)
	$(call pnr_stage,trf_top,place,$(TOP_SYNTH),$(TOP_SDC))

floorplan-top: build/trf_top/floorplan.odb
power-top: build/trf_top/power.odb
place-top: build/trf_top/place.odb

# FLOORPLAN AND SCAN CHECK
# Fails on a placed level that breaks the floorplan or scan targets.
check-floorplan: build/trf_lane/place.odb build/trf_top/place.odb
	CHECK_LEVEL=trf_lane CHECK_DB=build/trf_lane/place.odb $(PNR_RUN) flow/check_floorplan.tcl
	CHECK_LEVEL=trf_top CHECK_DB=build/trf_top/place.odb $(PNR_RUN) flow/check_floorplan.tcl

# PICTURE
# OpenROAD draws the placed top from its DEF.
build/trf_top/place.png: build/trf_top/place.odb flow/picture.tcl
	PICTURE_DEF=build/trf_top/place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl > build/trf_top/logs/picture.log 2>&1 \
	  || { tail -n 30 build/trf_top/logs/picture.log; exit 1; }

picture: build/trf_top/place.png
