PNR ?= openroad -no_splash -exit
LAYOUT_VIEWER ?= openroad -no_splash -exit
GDS_MERGE ?= klayout -zz

LANE_BUILD := build/gc_lane
LANE_NETLIST := $(LANE_BUILD)/synth.v
LANE_SDC := constraints/gc_lane.func.sdc
LANE_ECO_SPEF ?=
export LANE_BUILD LANE_NETLIST LANE_SDC LANE_ECO_SPEF

LANE_SETTINGS ?=
export LANE_SETTINGS
lane_shared := flow/lane/open.tcl flow/lane/config.tcl $(wildcard flow/common/*.tcl) $(LANE_SETTINGS)
lane_corners := slow typ fast

platform_dir := $(FLOW_HOME)/platforms/ihp-sg13g2
kit_ref := $(PDK_ROOT)/ihp-sg13g2/libs.ref
lane_lefs := $(platform_dir)/lef/sg13g2_tech.lef $(platform_dir)/lef/sg13g2_stdcell.lef \
  $(kit_ref)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(kit_ref)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
lane_cell_gds := $(kit_ref)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(kit_ref)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
  $(kit_ref)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

# the first prerequisite is the stage's script
define run_lane_stage
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	@start=$$(date +%s); \
	$(PNR) -no_init $< > $(LANE_BUILD)/logs/$(basename $(notdir $<)).log 2>&1 \
	  || { tail -n 40 $(LANE_BUILD)/logs/$(basename $(notdir $<)).log; exit 1; }; \
	echo "$(basename $(notdir $<)): $$(( $$(date +%s) - start )) s"
endef

$(LANE_BUILD)/1_floorplan.odb: flow/lane/floorplan.tcl $(LANE_NETLIST) $(LANE_SDC) $(lane_shared)
	$(run_lane_stage)

$(LANE_BUILD)/2_scan_swap.odb: flow/lane/scan_swap.tcl $(LANE_BUILD)/1_floorplan.odb
	$(run_lane_stage)

$(LANE_BUILD)/3_grid.odb: flow/lane/grid.tcl $(LANE_BUILD)/2_scan_swap.odb
	$(run_lane_stage)

$(LANE_BUILD)/4_global_place.odb: flow/lane/global_place.tcl $(LANE_BUILD)/3_grid.odb
	$(run_lane_stage)

$(LANE_BUILD)/5_scan_stitch.odb: flow/lane/scan_stitch.tcl $(LANE_BUILD)/4_global_place.odb
	$(run_lane_stage)

$(LANE_BUILD)/6_repair.odb: flow/lane/repair.tcl $(LANE_BUILD)/5_scan_stitch.odb
	$(run_lane_stage)

$(LANE_BUILD)/7_detail_place.odb $(LANE_BUILD)/placed.def &: flow/lane/detail_place.tcl $(LANE_BUILD)/6_repair.odb
	$(run_lane_stage)

$(LANE_BUILD)/8_clock_tree.odb: flow/lane/clock_tree.tcl $(LANE_BUILD)/7_detail_place.odb
	$(run_lane_stage)

$(LANE_BUILD)/9_clock_repair.odb: flow/lane/clock_repair.tcl $(LANE_BUILD)/8_clock_tree.odb
	$(run_lane_stage)

$(LANE_BUILD)/10_global_route.odb: flow/lane/global_route.tcl $(LANE_BUILD)/9_clock_repair.odb
	$(run_lane_stage)

$(LANE_BUILD)/11_antenna.odb: flow/lane/antenna.tcl $(LANE_BUILD)/10_global_route.odb
	$(run_lane_stage)

$(LANE_BUILD)/12_detail_route.odb: flow/lane/detail_route.tcl $(LANE_BUILD)/11_antenna.odb
	$(run_lane_stage)

$(LANE_BUILD)/13_fill.odb: flow/lane/fill.tcl $(LANE_BUILD)/12_detail_route.odb
	$(run_lane_stage)

$(LANE_BUILD)/14_eco.odb: flow/lane/eco.tcl $(LANE_BUILD)/13_fill.odb
	$(run_lane_stage)

$(LANE_BUILD)/final.odb $(LANE_BUILD)/final.def $(LANE_BUILD)/final.v $(LANE_BUILD)/final.spef \
  $(foreach corner,$(lane_corners),$(LANE_BUILD)/final_$(corner).spef) &: flow/lane/final.tcl $(LANE_BUILD)/14_eco.odb
	$(run_lane_stage)

$(LANE_BUILD)/final.gds: flow/lane/gds.py $(LANE_BUILD)/final.def
	@mkdir -p $(LANE_BUILD)/logs
	$(GDS_MERGE) -r $< -rd def_file=$(LANE_BUILD)/final.def -rd gds_file=$@ \
	  -rd map_file=$(platform_dir)/sg13g2.map -rd "lef_files=$(lane_lefs)" -rd "cell_gds_files=$(lane_cell_gds)" \
	  > $(LANE_BUILD)/logs/gds.log 2>&1 || { tail -n 40 $(LANE_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(LANE_BUILD)/logs/gds.log

$(LANE_BUILD)/placed_timing.rpt: flow/lane/timing_report.tcl $(LANE_BUILD)/7_detail_place.odb
	$(run_lane_stage)
	@sed -n 2,3p $@

$(LANE_BUILD)/gc_lane.lef: flow/lane/abstract.tcl $(LANE_BUILD)/final.odb
	$(run_lane_stage)

$(LANE_BUILD)/gc_lane_%.lib: flow/lane/timing_model.tcl $(LANE_BUILD)/final.odb
	@mkdir -p $(LANE_BUILD)/logs
	LANE_CORNER=$* $(PNR) -no_init $< > $(LANE_BUILD)/logs/timing_model_$*.log 2>&1 \
	  || { tail -n 40 $(LANE_BUILD)/logs/timing_model_$*.log; exit 1; }

$(LANE_BUILD)/reports/final_%.rpt: flow/lane/clock_report.tcl $(LANE_BUILD)/final.odb
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	LANE_CORNER=$* $(PNR) -no_init $< > $(LANE_BUILD)/logs/clock_report_$*.log 2>&1 \
	  || { tail -n 40 $(LANE_BUILD)/logs/clock_report_$*.log; exit 1; }
	@head -n 7 $@

$(LANE_BUILD)/placed.png: flow/lane/picture.tcl $(LANE_BUILD)/placed.def
	@mkdir -p $(LANE_BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init $< > $(LANE_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 40 $(LANE_BUILD)/logs/picture.log; exit 1; }

$(LANE_BUILD)/routed.png: flow/lane/picture.tcl $(LANE_BUILD)/final.def
	@mkdir -p $(LANE_BUILD)/logs
	LANE_PICTURE=routed QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init $< > $(LANE_BUILD)/logs/picture_routed.log 2>&1 \
	  || { tail -n 40 $(LANE_BUILD)/logs/picture_routed.log; exit 1; }

# the last repairs read sign-off's parasitics when given a folder of them
eco-lane:
	rm -f $(LANE_BUILD)/14_eco.odb
	$(MAKE) final-lane

.PHONY: floorplan-lane gpl-lane place-lane route-lane final-lane abstract-lane picture-lane eco-lane clean-lane
floorplan-lane: $(LANE_BUILD)/1_floorplan.odb
gpl-lane: $(LANE_BUILD)/4_global_place.odb
place-lane: $(LANE_BUILD)/placed.def $(LANE_BUILD)/placed_timing.rpt
route-lane: $(LANE_BUILD)/12_detail_route.odb
final-lane: $(LANE_BUILD)/final.gds abstract-lane $(foreach corner,$(lane_corners),$(LANE_BUILD)/reports/final_$(corner).rpt)
abstract-lane: $(LANE_BUILD)/gc_lane.lef $(foreach corner,$(lane_corners),$(LANE_BUILD)/gc_lane_$(corner).lib)
picture-lane: $(LANE_BUILD)/placed.png $(LANE_BUILD)/routed.png

clean-lane:
	rm -rf $(LANE_BUILD)/[1-9]_*.odb $(LANE_BUILD)/1[0-9]_*.odb $(LANE_BUILD)/logs $(LANE_BUILD)/reports \
	  $(LANE_BUILD)/placed* $(LANE_BUILD)/routed.png $(LANE_BUILD)/final.* $(LANE_BUILD)/gc_lane* $(LANE_BUILD)/model_*.sdc
