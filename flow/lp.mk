# Release 1.5: the low-power implementation of release 1.3 at 115 MHz, a new
# implementation of both levels from release 1.3's patched RTL with the
# clock-gating patches of lp/rtl/ applied after those of releases 1.1 and
# 1.3; rtl/, tb/ and model/ stay frozen.

LP_PATCHES := lp/rtl
LP_PATCH_FILES ?= $(sort $(wildcard $(LP_PATCHES)/*.patch))
LP_COPY ?= build/lp
LP_RTL = $(call eco_rtl,$(LP_COPY)/rtl)
LP_LANE_RTL = $(filter-out $(LP_COPY)/rtl/top/%,$(LP_RTL))

.PHONY: lp-copy
lp-copy: $(LP_COPY)/design.json $(LP_COPY)/gc_lane.json
$(LP_COPY)/design.json: design.json designs/gc_lane.json flow/g125/design.py $(wildcard $(ECO_PATCHES)/*.patch) \
  $(wildcard $(HOLD_PATCHES)/*.patch) $(LP_PATCH_FILES) $(TOP_RTL) $(wildcard tb/*) $(wildcard model/*.sv)
	rm -rf $(LP_COPY).new
	mkdir -p $(LP_COPY).new
	cp -r rtl tb model design.json $(LP_COPY).new/
	cp designs/gc_lane.json $(LP_COPY).new/gc_lane.json
	rm -rf $(LP_COPY).new/model/murphi
	set -e; for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)) $(sort $(wildcard $(HOLD_PATCHES)/*.patch)) \
	  $(LP_PATCH_FILES); do patch -s -d $(LP_COPY).new -p1 < $$patch; done
	sed -i -e 's|"rtl/|"$(LP_COPY)/rtl/|' -e 's|"tb/|"$(LP_COPY)/tb/|' -e 's|"model/|"$(LP_COPY)/model/|' \
	  $(LP_COPY).new/design.json $(LP_COPY).new/gc_lane.json
	python3 flow/g125/design.py $(LP_COPY).new/design.json $(LP_COPY).new/design.json sdc=constraints/sequim_gc_lp.func.sdc
	python3 flow/g125/design.py $(LP_COPY).new/gc_lane.json $(LP_COPY).new/gc_lane.json sdc=constraints/gc_lane_lp.func.sdc
	@# files whose content is unchanged keep their dates, so that a bench change does not start synthesis again
	mkdir -p $(LP_COPY)
	rsync -rc --delete $(LP_COPY).new/ $(LP_COPY)/
	rm -rf $(LP_COPY).new
	touch $@

$(LP_COPY)/gc_lane.json: $(LP_COPY)/design.json
# synthesis of both levels at 8.70 ns
LP_LANE := build/gc_lane_lp
LP_TOP := build/sequim_gc_lp

$(LP_LANE)/synth.v: $(LP_COPY)/design.json
$(LP_LANE)/synth.v: SYNTH_RTL = $(LP_LANE_RTL)
$(LP_LANE)/synth.v: SYNTH_BLACKBOXES :=
$(LP_LANE)/synth.v: SYNTH_TOP := gc_lane

$(LP_TOP)/synth.v: $(LP_COPY)/design.json
$(LP_TOP)/synth.v: SYNTH_RTL = $(LP_RTL)
$(LP_TOP)/synth.v: SYNTH_BLACKBOXES := gc_lane
$(LP_TOP)/synth.v: SYNTH_TOP := sequim_gc

.PHONY: lp-synth
lp-synth: $(LP_LANE)/synth.v $(LP_TOP)/synth.v

# Both levels by the flow of release 1.0 in builds of their own, with the
# low-power netlists, constraints and settings. The top is built against the
# low-power spared lane.
LP_LANE_SPARES := build/gc_lane_lp_spares
LP_TOP_SPARES := build/sequim_gc_lp_spares
LP_TOP_LANE_VIEWS ?= $(LP_LANE_SPARES)

lp_lane_vars := LANE_BUILD=$(LP_LANE) LANE_NETLIST=$(LP_LANE)/synth.v LANE_SDC=constraints/gc_lane_lp.func.sdc \
  LANE_SETTINGS=flow/lp/lane.tcl
lp_top_vars := TOP_BUILD=$(LP_TOP) TOP_NETLIST=$(LP_TOP)/synth.v TOP_SDC=constraints/sequim_gc_lp.flow.sdc \
  TOP_LANE_VIEWS=$(LP_TOP_LANE_VIEWS) TOP_SETTINGS=flow/lp/top.tcl

.PHONY: lp-lane-place lp-lane-final lp-top-place lp-top-final
lp-lane-place: $(LP_LANE)/synth.v
	$(MAKE) --no-print-directory place-lane $(lp_lane_vars)

lp-lane-final: $(LP_LANE)/synth.v
	$(MAKE) --no-print-directory final-lane $(lp_lane_vars)

lp-top-place: $(LP_TOP)/synth.v
	$(MAKE) --no-print-directory place-top $(lp_top_vars)

lp-top-final: $(LP_TOP)/synth.v
	$(MAKE) --no-print-directory final-top gds-top $(lp_top_vars)

# Spare clusters by release 1.2's derivation and all-layer stages: the plans
# are derived from the low-power routed databases and committed. Fences are
# obstacles to the plan. A cluster beside a fence or the staging SRAMs
# spread, or had cells moved for pin access, up to 70 um from its centre,
# and with release 1.2's footprint margin of 30 um the spare check found a
# lane cell 203 um and a top cell 226 um from their nearest spare flop. A
# margin of 40 um (20 lane and 39 top clusters) passes at both levels; 35 um
# still failed at the top, and 50 um left the top's ties unroutable.
LP_LANE_PLAN := flow/spares/gc_lane_lp.plan.csv
LP_TOP_PLAN := flow/spares/sequim_gc_lp.plan.csv

.PHONY: lp-spares-plan lp-spares-plan-lane lp-spares-plan-top
lp-spares-plan: lp-spares-plan-lane lp-spares-plan-top
lp-spares-plan-lane: $(LP_LANE)/final.def
	@mkdir -p build/spares_plan
	SPARE_FENCES=1 SPARE_START=$(LP_LANE)/final.odb SPARE_CELLS=build/spares_plan/gc_lane_lp_cells.csv \
	  $(PNR) -no_init flow/spares/cells.tcl > build/spares_plan/gc_lane_lp_cells.log 2>&1
	SPARE_FOOTPRINT_MARGIN=40 python3 flow/spares/plan.py build/spares_plan/gc_lane_lp_cells.csv flow/spares/cluster.csv gc_lane \
	  build/spares_plan/gc_lane_lp.plan.csv
	diff $(LP_LANE_PLAN) build/spares_plan/gc_lane_lp.plan.csv

lp-spares-plan-top: $(LP_TOP)/final.def
	@mkdir -p build/spares_plan
	SPARE_FENCES=1 SPARE_START=$(LP_TOP)/final.odb SPARE_CELLS=build/spares_plan/sequim_gc_lp_cells.csv \
	  $(PNR) -no_init flow/spares/cells.tcl > build/spares_plan/sequim_gc_lp_cells.log 2>&1
	SPARE_FOOTPRINT_MARGIN=40 python3 flow/spares/plan.py build/spares_plan/sequim_gc_lp_cells.csv flow/spares/cluster.csv sequim_gc \
	  build/spares_plan/sequim_gc_lp.plan.csv
	diff $(LP_TOP_PLAN) build/spares_plan/sequim_gc_lp.plan.csv

# the top's final stage writes its database beside the DEF
$(LP_TOP)/final.odb: $(LP_TOP)/final.def

# The lane's ECO leaves patches a grid wide as well, so its held copy widens
# them like the top's.
$(eval $(call spare_stages,$(LP_LANE_SPARES),$(LP_LANE)/final.odb,$(LP_LANE_PLAN),$(spare_lane_macros),,Metal2-Metal5,14_eco,SPARE_PATCH_WIDTH=layer))
# The top's ECO leaves patches a grid wide, which the tie router passed over
# in the held copy, so the held copy widens them to their layer's width.
$(eval $(call spare_stages,$(LP_TOP_SPARES),$(LP_TOP)/final.odb,$(LP_TOP_PLAN),$(spare_top_macros),$(LP_LANE_SPARES)/gc_lane.lef,Metal2-Metal5,15_eco,SPARE_PATCH_WIDTH=layer))

# the spared lane: the lane's final stage, views and layout
lp_spared_lane_env := LANE_BUILD=$(LP_LANE_SPARES) LANE_SDC=constraints/gc_lane_lp.func.sdc LANE_SETTINGS=flow/lp/lane.tcl
$(LP_LANE_SPARES)/final.odb $(LP_LANE_SPARES)/final.def $(LP_LANE_SPARES)/final.v \
  $(foreach corner,slow typ fast,$(LP_LANE_SPARES)/final_$(corner).spef) &: flow/lane/final.tcl $(LP_LANE_SPARES)/14_eco.odb
	$(lp_spared_lane_env) $(PNR) -no_init $< > $(LP_LANE_SPARES)/logs/final.log 2>&1 \
	  || { tail -n 40 $(LP_LANE_SPARES)/logs/final.log; exit 1; }

$(LP_LANE_SPARES)/final.gds: flow/lane/gds.py $(LP_LANE_SPARES)/final.def
	$(GDS_MERGE) -r $< -rd def_file=$(LP_LANE_SPARES)/final.def -rd gds_file=$@ \
	  -rd map_file=$(platform_dir)/sg13g2.map -rd "lef_files=$(lane_lefs)" -rd "cell_gds_files=$(lane_cell_gds)" \
	  > $(LP_LANE_SPARES)/logs/gds.log 2>&1 || { tail -n 40 $(LP_LANE_SPARES)/logs/gds.log; exit 1; }
	@tail -n 1 $(LP_LANE_SPARES)/logs/gds.log

$(LP_LANE_SPARES)/gc_lane.lef: flow/lane/abstract.tcl $(LP_LANE_SPARES)/final.odb
	$(lp_spared_lane_env) $(PNR) -no_init $< > $(LP_LANE_SPARES)/logs/abstract.log 2>&1 \
	  || { tail -n 40 $(LP_LANE_SPARES)/logs/abstract.log; exit 1; }

# each corner's timing view in a session of its own
$(LP_LANE_SPARES)/gc_lane_%.lib: flow/lane/timing_model.tcl $(LP_LANE_SPARES)/final.odb
	$(lp_spared_lane_env) LANE_CORNER=$* $(PNR) -no_init $< > $(LP_LANE_SPARES)/logs/timing_model_$*.log 2>&1 \
	  || { tail -n 40 $(LP_LANE_SPARES)/logs/timing_model_$*.log; exit 1; }

$(LP_LANE_SPARES)/reports/final_%.rpt: flow/lane/clock_report.tcl $(LP_LANE_SPARES)/final.odb
	$(lp_spared_lane_env) LANE_CORNER=$* $(PNR) -no_init $< > $(LP_LANE_SPARES)/logs/clock_report_$*.log 2>&1 \
	  || { tail -n 40 $(LP_LANE_SPARES)/logs/clock_report_$*.log; exit 1; }

$(LP_LANE_SPARES)/reports/compare.rpt: flow/spares/compare.py $(LP_LANE)/final.def $(LP_LANE_SPARES)/final.def
	python3 $< $(LP_LANE)/final.def $(LP_LANE_SPARES)/final.def spare_ sg13g2_fill_ > $@ || { cat $@; exit 1; }
	@tail -n 1 $@

# the level's own flow runs in a make of its own, with the low-power settings
.PHONY: lp-lane lp-lane-spares
lp-lane: lp-copy lp-lane-final
	$(MAKE) --no-print-directory lp-lane-spares

lp-lane-spares: $(LP_LANE_SPARES)/final.gds $(LP_LANE_SPARES)/gc_lane.lef $(LP_LANE_SPARES)/reports/compare.rpt \
  $(LP_LANE_SPARES)/reports/route_check.rpt \
  $(foreach corner,slow typ fast,$(LP_LANE_SPARES)/gc_lane_$(corner).lib $(LP_LANE_SPARES)/reports/final_$(corner).rpt)

# the spared top: the top's final stage, views and layout, with the low-power
# spared lane
lp_spared_top_env := TOP_BUILD=$(LP_TOP_SPARES) TOP_LANE_VIEWS=$(LP_LANE_SPARES) \
  TOP_SDC=constraints/sequim_gc_lp.flow.sdc TOP_SETTINGS=flow/lp/top.tcl
$(LP_TOP_SPARES)/final.odb $(LP_TOP_SPARES)/final.def $(LP_TOP_SPARES)/final.v $(LP_TOP_SPARES)/final.spef \
  $(foreach corner,slow typ fast,$(LP_TOP_SPARES)/final_$(corner).spef) &: flow/top/final.tcl $(LP_TOP_SPARES)/15_eco.odb \
  $(foreach corner,slow typ fast,$(LP_LANE_SPARES)/gc_lane_$(corner).lib)
	$(lp_spared_top_env) $(PNR) -no_init $< > $(LP_TOP_SPARES)/logs/final.log 2>&1 \
	  || { tail -n 40 $(LP_TOP_SPARES)/logs/final.log; exit 1; }
	@cat $(LP_TOP_SPARES)/reports/final.rpt

$(LP_TOP_SPARES)/reports/final_timing_%.rpt: flow/top/route_timing.tcl $(LP_TOP_SPARES)/final.def
	$(lp_spared_top_env) TOP_MODE=$* $(PNR) -no_init $< > $(LP_TOP_SPARES)/logs/route_timing_$*.log 2>&1 \
	  || { tail -n 40 $(LP_TOP_SPARES)/logs/route_timing_$*.log; exit 1; }
	@head -n 4 $@

$(LP_TOP_SPARES)/final.gds: flow/top/gds.py $(LP_TOP_SPARES)/final.def $(LP_LANE_SPARES)/final.gds $(LP_LANE_SPARES)/gc_lane.lef
	klayout -b -r $< -rd layout_def=$(LP_TOP_SPARES)/final.def -rd lane_gds=$(LP_LANE_SPARES)/final.gds \
	  -rd lane_lef=$(LP_LANE_SPARES)/gc_lane.lef -rd out=$@ > $(LP_TOP_SPARES)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(LP_TOP_SPARES)/logs/gds.log; exit 1; }
	@tail -n 3 $(LP_TOP_SPARES)/logs/gds.log

$(LP_TOP_SPARES)/reports/compare.rpt: flow/spares/compare.py $(LP_TOP)/final.def $(LP_TOP_SPARES)/final.def
	python3 $< $(LP_TOP)/final.def $(LP_TOP_SPARES)/final.def spare_ sg13g2_fill_ > $@ || { cat $@; exit 1; }
	@tail -n 1 $@

# hand-off abstract and timing views, one corner a session
$(LP_TOP_SPARES)/sequim_gc_%.lib: flow/top/abstract.tcl $(LP_TOP_SPARES)/final.def $(LP_TOP_SPARES)/final_%.spef \
  $(LP_LANE_SPARES)/gc_lane_%.lib
	$(lp_spared_top_env) TOP_CORNER=$* $(PNR) -no_init $< > $(LP_TOP_SPARES)/logs/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(LP_TOP_SPARES)/logs/abstract_$*.log; exit 1; }

$(LP_TOP_SPARES)/sequim_gc.lef: $(LP_TOP_SPARES)/sequim_gc_slow.lib

.PHONY: lp-top lp-top-spares
lp-top: lp-lane
	$(MAKE) --no-print-directory lp-top-final
	$(MAKE) --no-print-directory lp-top-spares

lp-top-spares: $(LP_TOP_SPARES)/final.gds $(LP_TOP_SPARES)/reports/compare.rpt \
  $(LP_TOP_SPARES)/reports/route_check.rpt $(LP_TOP_SPARES)/sequim_gc.lef \
  $(LP_TOP_SPARES)/reports/final_timing_func.rpt $(LP_TOP_SPARES)/reports/final_timing_shift.rpt

# release 1.2's top pins, as the low-power implementation takes them
$(LP_TOP)/1_floorplan.odb: flow/g125/sequim_gc.pins.csv

# The project's own checks on both low-power levels, with sign-off's parasitics.
# The chain lengths are its own, traced in its netlists. The masks
# all change in a new implementation, so the mask check is not run.
LP_TOP_CHAINS ?=
LP_LANE_CHAINS ?=
LP_CHECK_OUT := build/checks/lp
lp_checks := CHECK_OUT=$(LP_CHECK_OUT) \
  CHECK_LANE_BUILD=$(LP_LANE_SPARES) CHECK_TOP_BUILD=$(LP_TOP_SPARES) \
  CHECK_LANE_CONSTRAINTS=gc_lane_lp CHECK_TOP_CONSTRAINTS=sequim_gc_lp CHECK_LANE_VIEWS=$(LP_LANE_SPARES) \
  CHECK_LANE_SPEF='build/signoff/gc_lane_lp/parasitics/{corner}.spef' \
  CHECK_TOP_SPEF='build/signoff/sequim_gc_lp/parasitics/{corner}.spef' \
  CHECK_RTL_DIR=$(LP_COPY)/rtl CHECK_LANE_CHAINS="$(LP_LANE_CHAINS)" CHECK_TOP_CHAINS="$(LP_TOP_CHAINS)" \
  CHECK_LANE_SPARES_DEF=$(LP_LANE_SPARES)/final.def CHECK_TOP_SPARES_DEF=$(LP_TOP_SPARES)/final.def \
  CHECK_LANE_SPARES_ODB=$(LP_LANE_SPARES)/final.odb CHECK_SPARES_LANE_LEF=$(LP_LANE_SPARES)/gc_lane.lef \
  CHECK_LANE_SPARES_PLAN=$(LP_LANE_PLAN) CHECK_TOP_SPARES_PLAN=$(LP_TOP_PLAN) \
  CHECK_ANTENNA_GDS=$(LP_TOP_SPARES)/final.gds CHECK_GATE_TABLE=1 \
  DROPIN_NEW_LANE_LEF=$(LP_LANE_SPARES)/gc_lane.lef DROPIN_NEW_TOP_LEF=$(LP_TOP_SPARES)/sequim_gc.lef \
  DROPIN_NEW_TOP_DEF=$(LP_TOP_SPARES)/final.def

.PHONY: lp-checks
lp-checks: $(LP_LANE_SPARES)/reports/compare.rpt $(LP_LANE_SPARES)/reports/route_check.rpt \
  $(LP_TOP_SPARES)/reports/compare.rpt $(LP_TOP_SPARES)/reports/route_check.rpt $(SPARE_TOP)/sequim_gc.lef
	$(MAKE) --no-print-directory -k checks check-spares check-dropin lp-reset-report lockstep lockstep-faults-lp bench-lp \
	  $(lp_checks) LOCKSTEP_DUT_RTL=$(LP_COPY)/rtl LOCKSTEP_OUT=build/lockstep/lp

# hand-off views of the low-power implementation (release 1.5.1), beside release 1.3.1's in build/handoff
.PHONY: lp-handoff
lp-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_lp \
	  HANDOFF_TOP_BUILD=$(LP_STROBE_TOP) HANDOFF_LANE_BUILD=$(LP_LANE_SPARES) $(lp_checks) CHECK_OUT=build/checks/lp_handoff

# the reset trees of both low-power levels with sign-off's parasitics, and
# release 1.3's with the flow's own for comparison
.PHONY: lp-reset-report
lp-reset-report:
	@mkdir -p $(LP_CHECK_OUT)/reset
	RESET_LEVEL=lane LANE_BUILD=$(LP_LANE_SPARES) LANE_SDC=constraints/gc_lane_lp.func.sdc LANE_SETTINGS=flow/lp/lane.tcl \
	  RESET_SPEF='build/signoff/gc_lane_lp/parasitics/{corner}.spef' RESET_REPORT=$(LP_CHECK_OUT)/reset/gc_lane.rpt \
	  $(PNR) -no_init flow/g125/reset_report.tcl > $(LP_CHECK_OUT)/reset/gc_lane.log 2>&1 \
	  || { tail -n 20 $(LP_CHECK_OUT)/reset/gc_lane.log; exit 1; }
	RESET_LEVEL=top $(lp_spared_top_env) \
	  RESET_SPEF='build/signoff/sequim_gc_lp/parasitics/{corner}.spef' RESET_REPORT=$(LP_CHECK_OUT)/reset/sequim_gc.rpt \
	  $(PNR) -no_init flow/g125/reset_report.tcl > $(LP_CHECK_OUT)/reset/sequim_gc.log 2>&1 \
	  || { tail -n 20 $(LP_CHECK_OUT)/reset/sequim_gc.log; exit 1; }
	RESET_LEVEL=lane LANE_BUILD=$(SPARE_LANE) LANE_SETTINGS=flow/lp/lane.tcl \
	  RESET_SPEF='$(SPARE_LANE)/final_%.spef' RESET_REPORT=$(LP_CHECK_OUT)/reset/gc_lane_release13.rpt \
	  $(PNR) -no_init flow/g125/reset_report.tcl > $(LP_CHECK_OUT)/reset/gc_lane_release13.log 2>&1 \
	  || { tail -n 20 $(LP_CHECK_OUT)/reset/gc_lane_release13.log; exit 1; }
	RESET_LEVEL=top TOP_BUILD=$(HOLD_BUILD) TOP_LANE_VIEWS=$(SPARE_LANE) TOP_SETTINGS=flow/lp/top.tcl \
	  RESET_SPEF='$(HOLD_BUILD)/final_%.spef' RESET_REPORT=$(LP_CHECK_OUT)/reset/sequim_gc_release13.rpt \
	  $(PNR) -no_init flow/g125/reset_report.tcl > $(LP_CHECK_OUT)/reset/sequim_gc_release13.log 2>&1 \
	  || { tail -n 20 $(LP_CHECK_OUT)/reset/sequim_gc_release13.log; exit 1; }
	@cat $(LP_CHECK_OUT)/reset/*.rpt

# picture of the low-power spared top, for the documents
$(LP_TOP_SPARES)/final.png: flow/top/picture.tcl $(LP_TOP_SPARES)/final.def
	QT_QPA_PLATFORM=offscreen $(lp_spared_top_env) TOP_PICTURE=final $(LAYOUT_VIEWER) -no_init $< \
	  > $(LP_TOP_SPARES)/logs/picture_final.log 2>&1 || { tail -n 40 $(LP_TOP_SPARES)/logs/picture_final.log; exit 1; }

.PHONY: lp-picture
lp-picture: $(LP_TOP_SPARES)/final.png
	mkdir -p doc/images
	convert $< -resize 900x -colors 64 doc/images/sequim_gc_lp.png

# a change of settings starts the level again
$(LP_LANE)/1_floorplan.odb: flow/lp/lane.tcl
$(LP_TOP)/1_floorplan.odb: flow/lp/top.tcl
$(LP_TOP)/1_floorplan.odb: constraints/sequim_gc_lp.flow.sdc
