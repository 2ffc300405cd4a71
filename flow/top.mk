LAYOUT_VIEWER ?= openroad -no_splash -exit

TOP_BUILD := build/sequim_gc
TOP_NETLIST := $(TOP_BUILD)/synth.v
TOP_SDC := constraints/sequim_gc.func.sdc
TOP_LANE_VIEWS := build/gc_lane
export TOP_BUILD TOP_NETLIST TOP_SDC TOP_LANE_VIEWS

top_shared := flow/top/open.tcl flow/top/config.tcl $(wildcard flow/common/*.tcl) \
  $(TOP_SDC) $(TOP_LANE_VIEWS)/gc_lane.lef $(TOP_LANE_VIEWS)/gc_lane_slow.lib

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

$(TOP_BUILD)/placed.png: flow/top/picture.tcl $(TOP_BUILD)/placed.def
	@mkdir -p $(TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init $< > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/picture.log; exit 1; }

.PHONY: floorplan-top gpl-top place-top picture-top
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
gpl-top: $(TOP_BUILD)/4_global_place.odb
place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed_timing.rpt
picture-top: $(TOP_BUILD)/placed.png
