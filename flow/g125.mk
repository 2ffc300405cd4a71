# Release 1.4: the 125 MHz grade of release 1.3, a new implementation of
# both levels from release 1.3's patched RTL. The grade's own RTL patches, if
# any, are in g125/ and go on after those of releases 1.1 and 1.3; rtl/, tb/
# and model/ stay frozen.

G125_PATCHES := g125
G125_COPY := build/g125
G125_RTL = $(call eco_rtl,$(G125_COPY)/rtl)
G125_LANE_RTL = $(filter-out $(G125_COPY)/rtl/top/%,$(G125_RTL))

.PHONY: g125-copy
g125-copy: $(G125_COPY)/design.json
$(G125_COPY)/design.json: design.json flow/g125/design.py $(wildcard $(ECO_PATCHES)/*.patch) $(wildcard $(HOLD_PATCHES)/*.patch) \
  $(wildcard $(G125_PATCHES)/*.patch) $(TOP_RTL) $(wildcard tb/*) $(wildcard model/*.sv)
	rm -rf $(G125_COPY).new
	mkdir -p $(G125_COPY).new
	cp -r rtl tb model design.json $(G125_COPY).new/
	rm -rf $(G125_COPY).new/model/murphi
	set -e; for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)) $(sort $(wildcard $(HOLD_PATCHES)/*.patch)) \
	  $(sort $(wildcard $(G125_PATCHES)/*.patch)); do patch -s -d $(G125_COPY).new -p1 < $$patch; done
	sed -i -e 's|"rtl/|"$(G125_COPY)/rtl/|' -e 's|"tb/|"$(G125_COPY)/tb/|' -e 's|"model/|"$(G125_COPY)/model/|' \
	  $(G125_COPY).new/design.json
	python3 flow/g125/design.py $(G125_COPY).new/design.json $(G125_COPY).new/design.json clk=8.00 clk_cfg=16.00 sdc=constraints/sequim_gc_g125.func.sdc
	@# files whose content is unchanged keep their dates, so that a bench change does not start synthesis again
	mkdir -p $(G125_COPY)
	rsync -rc --delete $(G125_COPY).new/ $(G125_COPY)/
	rm -rf $(G125_COPY).new
	touch $@

# the lane's design file at the grade's period; the lane's RTL is release 1.0's
$(G125_COPY)/gc_lane.json: designs/gc_lane.json flow/g125/design.py
	mkdir -p $(@D)
	python3 flow/g125/design.py $< $@ clk=8.00 sdc=constraints/gc_lane_g125.func.sdc

g125-copy: $(G125_COPY)/gc_lane.json

# synthesis of both levels at 8.00 ns
G125_LANE := build/gc_lane_g125
G125_TOP := build/sequim_gc_g125

$(G125_LANE)/synth.v: $(G125_COPY)/design.json
$(G125_LANE)/synth.v: SYNTH_RTL = $(G125_LANE_RTL)
$(G125_LANE)/synth.v: SYNTH_BLACKBOXES :=
$(G125_LANE)/synth.v: SYNTH_TOP := gc_lane

$(G125_TOP)/synth.v: $(G125_COPY)/design.json
$(G125_TOP)/synth.v: SYNTH_RTL = $(G125_RTL)
$(G125_TOP)/synth.v: SYNTH_BLACKBOXES := gc_lane
$(G125_TOP)/synth.v: SYNTH_TOP := sequim_gc

.PHONY: g125-synth
g125-synth: $(G125_LANE)/synth.v $(G125_TOP)/synth.v

# Both levels by the flow of release 1.0 in builds of their own, with the
# grade's netlists, constraints and settings. The top is built against the
# grade's spared lane.
G125_LANE_SPARES := build/gc_lane_g125_spares
G125_TOP_SPARES := build/sequim_gc_g125_spares
G125_TOP_LANE_VIEWS ?= $(G125_LANE_SPARES)

g125_lane_vars := LANE_BUILD=$(G125_LANE) LANE_NETLIST=$(G125_LANE)/synth.v LANE_SDC=constraints/gc_lane_g125.func.sdc \
  LANE_SETTINGS=flow/g125/lane.tcl
g125_top_vars := TOP_BUILD=$(G125_TOP) TOP_NETLIST=$(G125_TOP)/synth.v TOP_SDC=constraints/sequim_gc_g125.func.sdc \
  TOP_LANE_VIEWS=$(G125_TOP_LANE_VIEWS) TOP_SETTINGS=flow/g125/top.tcl

.PHONY: g125-lane-place g125-lane-final g125-top-place g125-top-final
g125-lane-place: $(G125_LANE)/synth.v
	$(MAKE) --no-print-directory place-lane $(g125_lane_vars)

g125-lane-final: $(G125_LANE)/synth.v
	$(MAKE) --no-print-directory final-lane $(g125_lane_vars)

g125-top-place: $(G125_TOP)/synth.v
	$(MAKE) --no-print-directory place-top $(g125_top_vars)

g125-top-final: $(G125_TOP)/synth.v
	$(MAKE) --no-print-directory final-top gds-top $(g125_top_vars)

# Spare clusters by release 1.2's derivation and all-layer stages: the plans
# are derived from the grade's routed databases and committed.
G125_LANE_PLAN := flow/spares/gc_lane_g125.plan.csv
G125_TOP_PLAN := flow/spares/sequim_gc_g125.plan.csv

.PHONY: g125-spares-plan g125-spares-plan-lane g125-spares-plan-top
g125-spares-plan: g125-spares-plan-lane g125-spares-plan-top
g125-spares-plan-lane: $(G125_LANE)/final.def
	@mkdir -p build/spares_plan
	SPARE_START=$(G125_LANE)/final.odb SPARE_CELLS=build/spares_plan/gc_lane_g125_cells.csv \
	  $(PNR) -no_init flow/spares/cells.tcl > build/spares_plan/gc_lane_g125_cells.log 2>&1
	python3 flow/spares/plan.py build/spares_plan/gc_lane_g125_cells.csv flow/spares/cluster.csv gc_lane \
	  build/spares_plan/gc_lane_g125.plan.csv
	diff $(G125_LANE_PLAN) build/spares_plan/gc_lane_g125.plan.csv

g125-spares-plan-top: $(G125_TOP)/final.def
	@mkdir -p build/spares_plan
	SPARE_START=$(G125_TOP)/final.odb SPARE_CELLS=build/spares_plan/sequim_gc_g125_cells.csv \
	  $(PNR) -no_init flow/spares/cells.tcl > build/spares_plan/sequim_gc_g125_cells.log 2>&1
	python3 flow/spares/plan.py build/spares_plan/sequim_gc_g125_cells.csv flow/spares/cluster.csv sequim_gc \
	  build/spares_plan/sequim_gc_g125.plan.csv
	diff $(G125_TOP_PLAN) build/spares_plan/sequim_gc_g125.plan.csv

# the top's final stage writes its database beside the DEF
$(G125_TOP)/final.odb: $(G125_TOP)/final.def

$(eval $(call spare_stages,$(G125_LANE_SPARES),$(G125_LANE)/final.odb,$(G125_LANE_PLAN),$(spare_lane_macros),,Metal2-Metal5,14_eco))
# The top's ECO leaves patches a grid wide, which the tie router passed over
# in the held copy, so the held copy widens them to their layer's width.
$(eval $(call spare_stages,$(G125_TOP_SPARES),$(G125_TOP)/final.odb,$(G125_TOP_PLAN),$(spare_top_macros),$(G125_LANE_SPARES)/gc_lane.lef,Metal2-Metal5,15_eco,SPARE_PATCH_WIDTH=layer))

# the spared lane: the lane's final stage, views and layout
g125_spared_lane_env := LANE_BUILD=$(G125_LANE_SPARES) LANE_SDC=constraints/gc_lane_g125.func.sdc LANE_SETTINGS=flow/g125/lane.tcl
$(G125_LANE_SPARES)/final.odb $(G125_LANE_SPARES)/final.def $(G125_LANE_SPARES)/final.v \
  $(foreach corner,slow typ fast,$(G125_LANE_SPARES)/final_$(corner).spef) &: flow/lane/final.tcl $(G125_LANE_SPARES)/14_eco.odb
	$(g125_spared_lane_env) $(PNR) -no_init $< > $(G125_LANE_SPARES)/logs/final.log 2>&1 \
	  || { tail -n 40 $(G125_LANE_SPARES)/logs/final.log; exit 1; }

$(G125_LANE_SPARES)/final.gds: flow/lane/gds.py $(G125_LANE_SPARES)/final.def
	$(GDS_MERGE) -r $< -rd def_file=$(G125_LANE_SPARES)/final.def -rd gds_file=$@ \
	  -rd map_file=$(platform_dir)/sg13g2.map -rd "lef_files=$(lane_lefs)" -rd "cell_gds_files=$(lane_cell_gds)" \
	  > $(G125_LANE_SPARES)/logs/gds.log 2>&1 || { tail -n 40 $(G125_LANE_SPARES)/logs/gds.log; exit 1; }
	@tail -n 1 $(G125_LANE_SPARES)/logs/gds.log

$(G125_LANE_SPARES)/gc_lane.lef: flow/lane/abstract.tcl $(G125_LANE_SPARES)/final.odb
	$(g125_spared_lane_env) $(PNR) -no_init $< > $(G125_LANE_SPARES)/logs/abstract.log 2>&1 \
	  || { tail -n 40 $(G125_LANE_SPARES)/logs/abstract.log; exit 1; }

# each corner's timing view in a session of its own
$(G125_LANE_SPARES)/gc_lane_%.lib: flow/lane/timing_model.tcl $(G125_LANE_SPARES)/final.odb
	$(g125_spared_lane_env) LANE_CORNER=$* $(PNR) -no_init $< > $(G125_LANE_SPARES)/logs/timing_model_$*.log 2>&1 \
	  || { tail -n 40 $(G125_LANE_SPARES)/logs/timing_model_$*.log; exit 1; }

$(G125_LANE_SPARES)/reports/final_%.rpt: flow/lane/clock_report.tcl $(G125_LANE_SPARES)/final.odb
	$(g125_spared_lane_env) LANE_CORNER=$* $(PNR) -no_init $< > $(G125_LANE_SPARES)/logs/clock_report_$*.log 2>&1 \
	  || { tail -n 40 $(G125_LANE_SPARES)/logs/clock_report_$*.log; exit 1; }

$(G125_LANE_SPARES)/reports/compare.rpt: flow/spares/compare.py $(G125_LANE)/final.def $(G125_LANE_SPARES)/final.def
	python3 $< $(G125_LANE)/final.def $(G125_LANE_SPARES)/final.def spare_ sg13g2_fill_ > $@ || { cat $@; exit 1; }
	@tail -n 1 $@

# the level's own flow runs in a make of its own, with the grade's settings
.PHONY: g125-lane g125-lane-spares
g125-lane: g125-copy g125-lane-final
	$(MAKE) --no-print-directory g125-lane-spares

g125-lane-spares: $(G125_LANE_SPARES)/final.gds $(G125_LANE_SPARES)/gc_lane.lef $(G125_LANE_SPARES)/reports/compare.rpt \
  $(G125_LANE_SPARES)/reports/route_check.rpt \
  $(foreach corner,slow typ fast,$(G125_LANE_SPARES)/gc_lane_$(corner).lib $(G125_LANE_SPARES)/reports/final_$(corner).rpt)

# the spared top: the top's final stage, views and layout, with the grade's
# spared lane
g125_spared_top_env := TOP_BUILD=$(G125_TOP_SPARES) TOP_LANE_VIEWS=$(G125_LANE_SPARES) \
  TOP_SDC=constraints/sequim_gc_g125.func.sdc TOP_SETTINGS=flow/g125/top.tcl
$(G125_TOP_SPARES)/final.odb $(G125_TOP_SPARES)/final.def $(G125_TOP_SPARES)/final.v $(G125_TOP_SPARES)/final.spef \
  $(foreach corner,slow typ fast,$(G125_TOP_SPARES)/final_$(corner).spef) &: flow/top/final.tcl $(G125_TOP_SPARES)/15_eco.odb \
  $(foreach corner,slow typ fast,$(G125_LANE_SPARES)/gc_lane_$(corner).lib)
	$(g125_spared_top_env) $(PNR) -no_init $< > $(G125_TOP_SPARES)/logs/final.log 2>&1 \
	  || { tail -n 40 $(G125_TOP_SPARES)/logs/final.log; exit 1; }
	@cat $(G125_TOP_SPARES)/reports/final.rpt

$(G125_TOP_SPARES)/reports/final_timing_%.rpt: flow/top/route_timing.tcl $(G125_TOP_SPARES)/final.def
	$(g125_spared_top_env) TOP_MODE=$* $(PNR) -no_init $< > $(G125_TOP_SPARES)/logs/route_timing_$*.log 2>&1 \
	  || { tail -n 40 $(G125_TOP_SPARES)/logs/route_timing_$*.log; exit 1; }
	@head -n 4 $@

$(G125_TOP_SPARES)/final.gds: flow/top/gds.py $(G125_TOP_SPARES)/final.def $(G125_LANE_SPARES)/final.gds $(G125_LANE_SPARES)/gc_lane.lef
	klayout -b -r $< -rd layout_def=$(G125_TOP_SPARES)/final.def -rd lane_gds=$(G125_LANE_SPARES)/final.gds \
	  -rd lane_lef=$(G125_LANE_SPARES)/gc_lane.lef -rd out=$@ > $(G125_TOP_SPARES)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(G125_TOP_SPARES)/logs/gds.log; exit 1; }
	@tail -n 3 $(G125_TOP_SPARES)/logs/gds.log

$(G125_TOP_SPARES)/reports/compare.rpt: flow/spares/compare.py $(G125_TOP)/final.def $(G125_TOP_SPARES)/final.def
	python3 $< $(G125_TOP)/final.def $(G125_TOP_SPARES)/final.def spare_ sg13g2_fill_ > $@ || { cat $@; exit 1; }
	@tail -n 1 $@

# hand-off abstract and timing views, one corner a session
$(G125_TOP_SPARES)/sequim_gc_%.lib: flow/top/abstract.tcl $(G125_TOP_SPARES)/final.def $(G125_TOP_SPARES)/final_%.spef \
  $(G125_LANE_SPARES)/gc_lane_%.lib
	$(g125_spared_top_env) TOP_CORNER=$* $(PNR) -no_init $< > $(G125_TOP_SPARES)/logs/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(G125_TOP_SPARES)/logs/abstract_$*.log; exit 1; }

$(G125_TOP_SPARES)/sequim_gc.lef: $(G125_TOP_SPARES)/sequim_gc_slow.lib

.PHONY: g125-top g125-top-spares
g125-top: g125-lane
	$(MAKE) --no-print-directory g125-top-final
	$(MAKE) --no-print-directory g125-top-spares

g125-top-spares: $(G125_TOP_SPARES)/final.gds $(G125_TOP_SPARES)/reports/compare.rpt \
  $(G125_TOP_SPARES)/reports/route_check.rpt $(G125_TOP_SPARES)/sequim_gc.lef \
  $(G125_TOP_SPARES)/reports/final_timing_func.rpt $(G125_TOP_SPARES)/reports/final_timing_shift.rpt

# Release 1.2's top pins, taken by the grade's floorplan. The table is
# committed; this target derives it again from release 1.2's abstract and
# compares.
$(G125_TOP)/1_floorplan.odb: flow/g125/sequim_gc.pins.csv

.PHONY: g125-pins
g125-pins: flow/g125/pins.py $(SPARE_TOP)/sequim_gc.lef
	@mkdir -p build/g125_pins
	python3 $< $(SPARE_TOP)/sequim_gc.lef build/g125_pins/sequim_gc.pins.csv
	diff flow/g125/sequim_gc.pins.csv build/g125_pins/sequim_gc.pins.csv

# The project's own checks on both grade levels, with sign-off's parasitics.
# The chain lengths are the grade's own, traced in its netlists. The masks
# all change in a new implementation, so the mask check is not run.
G125_TOP_CHAINS ?=
G125_LANE_CHAINS ?=
G125_CHECK_OUT := build/checks/g125
g125_checks := CHECK_OUT=$(G125_CHECK_OUT) \
  CHECK_LANE_BUILD=$(G125_LANE_SPARES) CHECK_TOP_BUILD=$(G125_TOP_SPARES) \
  CHECK_LANE_CONSTRAINTS=gc_lane_g125 CHECK_TOP_CONSTRAINTS=sequim_gc_g125 CHECK_LANE_VIEWS=$(G125_LANE_SPARES) \
  CHECK_LANE_SPEF='build/signoff/gc_lane_g125/parasitics/{corner}.spef' \
  CHECK_TOP_SPEF='build/signoff/sequim_gc_g125/parasitics/{corner}.spef' \
  CHECK_RTL_DIR=$(G125_COPY)/rtl CHECK_LANE_CHAINS="$(G125_LANE_CHAINS)" CHECK_TOP_CHAINS="$(G125_TOP_CHAINS)" \
  CHECK_LANE_SPARES_DEF=$(G125_LANE_SPARES)/final.def CHECK_TOP_SPARES_DEF=$(G125_TOP_SPARES)/final.def \
  CHECK_LANE_SPARES_ODB=$(G125_LANE_SPARES)/final.odb CHECK_SPARES_LANE_LEF=$(G125_LANE_SPARES)/gc_lane.lef \
  CHECK_LANE_SPARES_PLAN=$(G125_LANE_PLAN) CHECK_TOP_SPARES_PLAN=$(G125_TOP_PLAN) \
  CHECK_ANTENNA_GDS=$(G125_TOP_SPARES)/final.gds

.PHONY: g125-checks
g125-checks: $(G125_LANE_SPARES)/reports/compare.rpt $(G125_LANE_SPARES)/reports/route_check.rpt \
  $(G125_TOP_SPARES)/reports/compare.rpt $(G125_TOP_SPARES)/reports/route_check.rpt $(SPARE_TOP)/sequim_gc.lef
	$(MAKE) --no-print-directory -k checks check-spares check-dropin g125-reset-report lockstep lockstep-faults bench-g125 \
	  bench-hold-mutant $(g125_checks)

# hand-off views of the grade (release 1.4.1), beside release 1.3.1's in build/handoff
.PHONY: g125-handoff
g125-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_g125 \
	  HANDOFF_TOP_BUILD=$(G125_STROBE_TOP) HANDOFF_LANE_BUILD=$(G125_LANE_SPARES) $(g125_checks) CHECK_OUT=build/checks/g125_handoff

# The first placed run at 8.00 ns, with release 1.3's settings, and the
# endpoints it leaves below 0.3 ns.
G125_FIRST := build/sequim_gc_g125_first
.PHONY: g125-first-run
g125-first-run: $(G125_TOP)/synth.v
	mkdir -p $(G125_FIRST)
	cp $(G125_TOP)/synth.v $(G125_FIRST)/synth.v
	$(MAKE) --no-print-directory place-top $(g125_top_vars) TOP_BUILD=$(G125_FIRST) TOP_NETLIST=$(G125_FIRST)/synth.v \
	  TOP_SETTINGS=flow/g125/top_first.tcl
	$(g125_top_vars) TOP_BUILD=$(G125_FIRST) TOP_SETTINGS=flow/g125/top_first.tcl PATHS_LIMIT=0.3 \
	  PATHS_REPORT=$(G125_FIRST)/reports/paths.rpt $(PNR) -no_init flow/g125/paths.tcl > $(G125_FIRST)/logs/paths.log 2>&1 \
	  || { tail -n 20 $(G125_FIRST)/logs/paths.log; exit 1; }
	@head -n 30 $(G125_FIRST)/reports/paths.rpt

# the reset trees of both grade levels with sign-off's parasitics, and
# release 1.3's with the flow's own for comparison
.PHONY: g125-reset-report
g125-reset-report:
	@mkdir -p $(G125_CHECK_OUT)/reset
	RESET_LEVEL=lane LANE_BUILD=$(G125_LANE_SPARES) LANE_SDC=constraints/gc_lane_g125.func.sdc LANE_SETTINGS=flow/g125/lane.tcl \
	  RESET_SPEF='build/signoff/gc_lane_g125/parasitics/{corner}.spef' RESET_REPORT=$(G125_CHECK_OUT)/reset/gc_lane.rpt \
	  $(PNR) -no_init flow/g125/reset_report.tcl > $(G125_CHECK_OUT)/reset/gc_lane.log 2>&1 \
	  || { tail -n 20 $(G125_CHECK_OUT)/reset/gc_lane.log; exit 1; }
	RESET_LEVEL=top $(g125_spared_top_env) \
	  RESET_SPEF='build/signoff/sequim_gc_g125/parasitics/{corner}.spef' RESET_REPORT=$(G125_CHECK_OUT)/reset/sequim_gc.rpt \
	  $(PNR) -no_init flow/g125/reset_report.tcl > $(G125_CHECK_OUT)/reset/sequim_gc.log 2>&1 \
	  || { tail -n 20 $(G125_CHECK_OUT)/reset/sequim_gc.log; exit 1; }
	RESET_LEVEL=lane LANE_BUILD=$(SPARE_LANE) LANE_SETTINGS=flow/g125/lane.tcl \
	  RESET_SPEF='$(SPARE_LANE)/final_%.spef' RESET_REPORT=$(G125_CHECK_OUT)/reset/gc_lane_release13.rpt \
	  $(PNR) -no_init flow/g125/reset_report.tcl > $(G125_CHECK_OUT)/reset/gc_lane_release13.log 2>&1 \
	  || { tail -n 20 $(G125_CHECK_OUT)/reset/gc_lane_release13.log; exit 1; }
	RESET_LEVEL=top TOP_BUILD=$(HOLD_BUILD) TOP_LANE_VIEWS=$(SPARE_LANE) TOP_SETTINGS=flow/g125/top.tcl \
	  RESET_SPEF='$(HOLD_BUILD)/final_%.spef' RESET_REPORT=$(G125_CHECK_OUT)/reset/sequim_gc_release13.rpt \
	  $(PNR) -no_init flow/g125/reset_report.tcl > $(G125_CHECK_OUT)/reset/sequim_gc_release13.log 2>&1 \
	  || { tail -n 20 $(G125_CHECK_OUT)/reset/sequim_gc_release13.log; exit 1; }
	@cat $(G125_CHECK_OUT)/reset/*.rpt

# picture of the grade's spared top, for the documents
$(G125_TOP_SPARES)/final.png: flow/top/picture.tcl $(G125_TOP_SPARES)/final.def
	QT_QPA_PLATFORM=offscreen $(g125_spared_top_env) TOP_PICTURE=final $(LAYOUT_VIEWER) -no_init $< \
	  > $(G125_TOP_SPARES)/logs/picture_final.log 2>&1 || { tail -n 40 $(G125_TOP_SPARES)/logs/picture_final.log; exit 1; }

.PHONY: g125-picture
g125-picture: $(G125_TOP_SPARES)/final.png
	mkdir -p doc/images
	convert $< -resize 900x -colors 64 doc/images/sequim_gc_g125.png
