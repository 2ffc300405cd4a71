PNR ?= openroad -no_splash -exit
LAYOUT_VIEWER ?= openroad -no_splash -exit

LANE_BUILD := build/gc_lane
LANE_NETLIST := $(LANE_BUILD)/synth.v
LANE_SDC := constraints/gc_lane.func.sdc
export LANE_BUILD LANE_NETLIST LANE_SDC

lane_shared := flow/lane/open.tcl flow/lane/config.tcl $(wildcard flow/common/*.tcl)
lane_corners := slow typ fast

# the first prerequisite is the stage's script
define run_lane_stage
	@mkdir -p $(LANE_BUILD)/logs
	$(PNR) -no_init $< > $(LANE_BUILD)/logs/$(basename $(notdir $<)).log 2>&1 \
	  || { tail -n 40 $(LANE_BUILD)/logs/$(basename $(notdir $<)).log; exit 1; }
endef

$(LANE_BUILD)/1_floorplan.odb: flow/lane/floorplan.tcl $(LANE_NETLIST) $(LANE_SDC) $(lane_shared)
	$(run_lane_stage)

$(LANE_BUILD)/2_scan_swap.odb: flow/lane/scan_swap.tcl $(LANE_BUILD)/1_floorplan.odb
	$(run_lane_stage)

$(LANE_BUILD)/3_grid.odb $(LANE_BUILD)/gc_lane.lef &: flow/lane/grid.tcl $(LANE_BUILD)/2_scan_swap.odb
	$(run_lane_stage)

$(LANE_BUILD)/4_global_place.odb: flow/lane/global_place.tcl $(LANE_BUILD)/3_grid.odb
	$(run_lane_stage)

$(LANE_BUILD)/5_scan_stitch.odb: flow/lane/scan_stitch.tcl $(LANE_BUILD)/4_global_place.odb
	$(run_lane_stage)

$(LANE_BUILD)/6_repair.odb: flow/lane/repair.tcl $(LANE_BUILD)/5_scan_stitch.odb
	$(run_lane_stage)

$(LANE_BUILD)/7_detail_place.odb $(LANE_BUILD)/placed.def &: flow/lane/detail_place.tcl $(LANE_BUILD)/6_repair.odb
	$(run_lane_stage)

$(LANE_BUILD)/placed_timing.rpt: flow/lane/timing_report.tcl $(LANE_BUILD)/7_detail_place.odb
	$(run_lane_stage)
	@sed -n 2,3p $@

$(LANE_BUILD)/gc_lane_%.lib: flow/lane/timing_model.tcl $(LANE_BUILD)/7_detail_place.odb
	@mkdir -p $(LANE_BUILD)/logs
	LANE_CORNER=$* $(PNR) -no_init $< > $(LANE_BUILD)/logs/timing_model_$*.log 2>&1 \
	  || { tail -n 40 $(LANE_BUILD)/logs/timing_model_$*.log; exit 1; }

$(LANE_BUILD)/placed.png: flow/lane/picture.tcl $(LANE_BUILD)/placed.def
	@mkdir -p $(LANE_BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init $< > $(LANE_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 40 $(LANE_BUILD)/logs/picture.log; exit 1; }

.PHONY: floorplan-lane gpl-lane place-lane abstract-lane picture-lane clean-lane
floorplan-lane: $(LANE_BUILD)/1_floorplan.odb
gpl-lane: $(LANE_BUILD)/4_global_place.odb
place-lane: $(LANE_BUILD)/placed.def $(LANE_BUILD)/placed_timing.rpt
abstract-lane: $(LANE_BUILD)/gc_lane.lef $(foreach corner,$(lane_corners),$(LANE_BUILD)/gc_lane_$(corner).lib)
picture-lane: $(LANE_BUILD)/placed.png

clean-lane:
	rm -rf $(LANE_BUILD)/[1-7]_*.odb $(LANE_BUILD)/logs $(LANE_BUILD)/placed* \
	  $(LANE_BUILD)/gc_lane* $(LANE_BUILD)/model_*.sdc
