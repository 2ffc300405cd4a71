LAYOUT_VIEWER ?= openroad -no_splash -exit

TOP_BUILD := build/sequim_gc
TOP_NETLIST := $(TOP_BUILD)/synth.v
TOP_SDC := constraints/sequim_gc.func.sdc
TOP_LANE_VIEWS := build/gc_lane
export TOP_BUILD TOP_NETLIST TOP_SDC TOP_LANE_VIEWS

TOP_SETTINGS ?=
export TOP_SETTINGS
top_shared := flow/top/open.tcl flow/top/config.tcl $(wildcard flow/common/*.tcl) $(TOP_SETTINGS) \
  $(TOP_SDC) $(TOP_LANE_VIEWS)/gc_lane.lef $(TOP_LANE_VIEWS)/gc_lane_slow.lib
top_corners := $(foreach corner,slow typ fast,$(TOP_LANE_VIEWS)/gc_lane_$(corner).lib)
top_timed := flow/top/clocks.tcl $(top_corners) \
  $(foreach corner,slow typ fast,$(TOP_LANE_VIEWS)/reports/final_$(corner).rpt)

# options of the router's own that the stages take from the tool settings
TOP_TREE_OPTIONS ?=
export TOP_TREE_OPTIONS

# the first prerequisite is the stage's script
define run_top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@start=$$(date +%s); \
	$(PNR) -no_init $< > $(TOP_BUILD)/logs/$(basename $(notdir $<)).log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/$(basename $(notdir $<)).log; exit 1; }; \
	echo "$(basename $(notdir $<)): $$(( $$(date +%s) - start )) s"
endef

$(TOP_BUILD)/1_floorplan.odb: flow/top/floorplan.tcl flow/top/clock_trunk.tcl $(TOP_NETLIST) $(top_shared)
	$(run_top_stage)

$(TOP_BUILD)/2_scan_swap.odb: flow/top/scan_swap.tcl $(TOP_BUILD)/1_floorplan.odb
	$(run_top_stage)

$(TOP_BUILD)/3_power_grid.odb: flow/top/power_grid.tcl $(TOP_BUILD)/2_scan_swap.odb
	$(run_top_stage)

$(TOP_BUILD)/4_global_place.odb $(TOP_BUILD)/4_global_place.def &: flow/top/global_place.tcl $(TOP_BUILD)/3_power_grid.odb
	$(run_top_stage)

$(TOP_BUILD)/5_scan_stitch.odb: flow/top/scan_stitch.tcl $(TOP_BUILD)/4_global_place.odb
	$(run_top_stage)

$(TOP_BUILD)/6_repair.odb: flow/top/repair.tcl $(TOP_BUILD)/5_scan_stitch.odb
	$(run_top_stage)

$(TOP_BUILD)/7_detail_place.odb $(TOP_BUILD)/placed.def &: flow/top/detail_place.tcl $(TOP_BUILD)/6_repair.odb
	$(run_top_stage)

$(TOP_BUILD)/placed_timing.rpt: flow/top/timing_report.tcl $(TOP_BUILD)/7_detail_place.odb
	$(run_top_stage)
	@head -n 2 $@

$(TOP_BUILD)/8_clock_tree.odb: flow/top/clock_tree.tcl $(TOP_BUILD)/7_detail_place.odb $(top_timed)
	$(run_top_stage)

$(TOP_BUILD)/9_clock_repair.odb: flow/top/clock_repair.tcl $(TOP_BUILD)/8_clock_tree.odb
	$(run_top_stage)

$(TOP_BUILD)/10_global_route.odb: flow/top/global_route.tcl flow/top/routing.tcl $(TOP_BUILD)/9_clock_repair.odb
	$(run_top_stage)
	@head -n 1 $(TOP_BUILD)/reports/global_route.rpt

$(TOP_BUILD)/11_antenna.odb: flow/top/antenna.tcl flow/top/routing.tcl $(TOP_BUILD)/10_global_route.odb
	$(run_top_stage)
	@head -n 2 $(TOP_BUILD)/reports/antenna.rpt

$(TOP_BUILD)/12_detail_route.odb: flow/top/detail_route.tcl $(TOP_BUILD)/11_antenna.odb
	$(run_top_stage)

$(TOP_BUILD)/13_fill.odb: flow/top/fill.tcl $(TOP_BUILD)/12_detail_route.odb
	$(run_top_stage)

$(TOP_BUILD)/14_clock_eco.odb: flow/top/clock_eco.tcl flow/top/routing.tcl $(TOP_BUILD)/13_fill.odb $(top_timed)
	$(run_top_stage)
	@grep -A 20 '^after the clock ECO' $(TOP_BUILD)/reports/clock_eco.rpt

$(TOP_BUILD)/15_eco.odb: flow/top/eco.tcl flow/top/routing.tcl $(TOP_BUILD)/14_clock_eco.odb
	$(run_top_stage)
	@cat $(TOP_BUILD)/reports/eco.rpt

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
  $(foreach corner,slow typ fast,$(TOP_BUILD)/final_$(corner).spef) &: flow/top/final.tcl $(TOP_BUILD)/15_eco.odb
	$(run_top_stage)
	@cat $(TOP_BUILD)/reports/final.rpt

$(TOP_BUILD)/reports/final_timing_%.rpt: flow/top/route_timing.tcl $(TOP_BUILD)/final.def
	@mkdir -p $(TOP_BUILD)/logs
	TOP_MODE=$* $(PNR) -no_init $< > $(TOP_BUILD)/logs/route_timing_$*.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/route_timing_$*.log; exit 1; }
	@head -n 4 $@

# the top's own layout with the lanes, the SRAMs and the cells drawn in
$(TOP_BUILD)/final.gds: flow/top/gds.py $(TOP_BUILD)/final.def $(TOP_LANE_VIEWS)/final.gds
	@mkdir -p $(TOP_BUILD)/logs
	klayout -b -r $< -rd layout_def=$(TOP_BUILD)/final.def -rd lane_gds=$(TOP_LANE_VIEWS)/final.gds \
	  -rd lane_lef=$(TOP_LANE_VIEWS)/gc_lane.lef -rd out=$@ > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@tail -n 3 $(TOP_BUILD)/logs/gds.log

$(TOP_BUILD)/final.png: flow/top/picture.tcl $(TOP_BUILD)/final.def
	@mkdir -p $(TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen TOP_PICTURE=final $(LAYOUT_VIEWER) -no_init $< > $(TOP_BUILD)/logs/picture_final.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/picture_final.log; exit 1; }

$(TOP_BUILD)/placed.png: flow/top/picture.tcl $(TOP_BUILD)/placed.def
	@mkdir -p $(TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init $< > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/picture.log; exit 1; }

.PHONY: floorplan-top gpl-top place-top picture-top cts-top groute-top route-top final-top gds-top layout-top signoff-top
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
gpl-top: $(TOP_BUILD)/4_global_place.odb
place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed_timing.rpt
picture-top: $(TOP_BUILD)/placed.png
cts-top: $(TOP_BUILD)/9_clock_repair.odb
groute-top: $(TOP_BUILD)/11_antenna.odb
route-top: $(TOP_BUILD)/13_fill.odb
final-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.png \
  $(TOP_BUILD)/reports/final_timing_func.rpt $(TOP_BUILD)/reports/final_timing_shift.rpt
gds-top: $(TOP_BUILD)/final.gds
layout-top: final-top gds-top

signoff-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
	signoff run signoff/sequim_gc.toml
