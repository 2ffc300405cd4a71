SPARE_LANE := build/gc_lane_spares
SPARE_TOP := build/sequim_gc_spares
spare_tech_lef := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
spare_lane_macros := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
spare_top_macros := RM_IHPSG13_2P_512x32_c2_bm_bist
spare_scripts := flow/spares/tables.tcl flow/spares/cluster.csv $(wildcard flow/common/*.tcl)

# Each level's spares: placement into free sites, the tie nets routed with
# every start net held, the routed ties spliced into the placed layout, and
# the fillers put back. $(1) is the build, $(2) the start database, $(3) the
# plan, $(4) the macros, $(5) the block abstracts, $(6) the layers of the tie
# routes, $(7) the name that the level's final stage reads and $(8) settings
# of the held copy.
define spare_stages
$(1)/spares_placed.def: flow/spares/insert.tcl $(2) $(3) $(spare_scripts)
	@mkdir -p $(1)/logs $(1)/reports
	SPARE_START=$(2) SPARE_PLAN=$(3) SPARE_CLUSTER=flow/spares/cluster.csv SPARE_BUILD=$(1) \
	  $(PNR) -no_init $$< > $(1)/logs/insert.log 2>&1 || { tail -n 40 $(1)/logs/insert.log; exit 1; }
	@grep '^spares:' $(1)/logs/insert.log

$(1)/spares_held.def: flow/spares/hold.py $(1)/spares_placed.def
	$(8) python3 $$< $(spare_tech_lef) $(1)/spares_placed.def $$@ spare_

$(1)/spares_ties.def: flow/spares/route_ties.tcl $(1)/spares_held.def $(5)
	SPARE_BUILD=$(1) SPARE_PLAN=$(3) SPARE_MACROS="$(4)" SPARE_BLOCK_LEFS="$(5)" SPARE_LAYERS=$(6) \
	  $(PNR) -no_init $$< > $(1)/logs/route_ties.log 2>&1 || { tail -n 40 $(1)/logs/route_ties.log; exit 1; }
	@grep '^tie routing' $(1)/logs/route_ties.log | tail -n 2

$(1)/spares_spliced.def: flow/spares/splice.py $(1)/spares_placed.def $(1)/spares_ties.def
	python3 $$< $(1)/spares_placed.def $(1)/spares_ties.def $$@ spare_

$(1)/$(7).odb: flow/spares/assemble.tcl $(1)/spares_spliced.def
	SPARE_BUILD=$(1) SPARE_MACROS="$(4)" SPARE_BLOCK_LEFS="$(5)" SPARE_RESULT=$(7) \
	  $(PNR) -no_init $$< > $(1)/logs/assemble.log 2>&1 || { tail -n 40 $(1)/logs/assemble.log; exit 1; }
	@grep '^spares:' $(1)/logs/assemble.log
endef

$(eval $(call spare_stages,$(SPARE_LANE),$(LANE_BUILD)/final.odb,flow/spares/gc_lane.plan.csv,$(spare_lane_macros),,Metal2-Metal5,14_eco))
$(eval $(call spare_stages,$(SPARE_TOP),$(ECO_BUILD)/final.odb,flow/spares/sequim_gc.plan.csv,$(spare_top_macros),$(SPARE_LANE)/gc_lane.lef,Metal2-Metal5,15_eco))

# lane: the release 1.0 final stage, views and layout on the spared database
$(SPARE_LANE)/final.odb $(SPARE_LANE)/final.def $(SPARE_LANE)/final.v \
  $(foreach corner,slow typ fast,$(SPARE_LANE)/final_$(corner).spef) &: flow/lane/final.tcl $(SPARE_LANE)/14_eco.odb
	LANE_BUILD=$(SPARE_LANE) $(PNR) -no_init $< > $(SPARE_LANE)/logs/final.log 2>&1 \
	  || { tail -n 40 $(SPARE_LANE)/logs/final.log; exit 1; }

$(SPARE_LANE)/final.gds: flow/lane/gds.py $(SPARE_LANE)/final.def
	$(GDS_MERGE) -r $< -rd def_file=$(SPARE_LANE)/final.def -rd gds_file=$@ \
	  -rd map_file=$(platform_dir)/sg13g2.map -rd "lef_files=$(lane_lefs)" -rd "cell_gds_files=$(lane_cell_gds)" \
	  > $(SPARE_LANE)/logs/gds.log 2>&1 || { tail -n 40 $(SPARE_LANE)/logs/gds.log; exit 1; }
	@tail -n 1 $(SPARE_LANE)/logs/gds.log

$(SPARE_LANE)/gc_lane.lef: flow/lane/abstract.tcl $(SPARE_LANE)/final.odb
	LANE_BUILD=$(SPARE_LANE) $(PNR) -no_init $< > $(SPARE_LANE)/logs/abstract.log 2>&1 \
	  || { tail -n 40 $(SPARE_LANE)/logs/abstract.log; exit 1; }

# each corner's timing view in a session of its own
$(SPARE_LANE)/gc_lane_%.lib: flow/lane/timing_model.tcl $(SPARE_LANE)/final.odb
	LANE_BUILD=$(SPARE_LANE) LANE_CORNER=$* $(PNR) -no_init $< > $(SPARE_LANE)/logs/timing_model_$*.log 2>&1 \
	  || { tail -n 40 $(SPARE_LANE)/logs/timing_model_$*.log; exit 1; }

$(SPARE_LANE)/reports/final_%.rpt: flow/lane/clock_report.tcl $(SPARE_LANE)/final.odb
	LANE_BUILD=$(SPARE_LANE) LANE_CORNER=$* $(PNR) -no_init $< > $(SPARE_LANE)/logs/clock_report_$*.log 2>&1 \
	  || { tail -n 40 $(SPARE_LANE)/logs/clock_report_$*.log; exit 1; }

# the spared lane against release 1.0: wiring and cells, router rules,
# abstract and timing views
$(SPARE_LANE)/reports/compare.rpt: flow/spares/compare.py $(LANE_BUILD)/final.def $(SPARE_LANE)/final.def
	python3 $< $(LANE_BUILD)/final.def $(SPARE_LANE)/final.def spare_ sg13g2_fill_ > $@ || { cat $@; exit 1; }
	@tail -n 1 $@

$(SPARE_LANE)/reports/views.rpt: flow/spares/views.py $(SPARE_LANE)/gc_lane.lef $(LANE_BUILD)/gc_lane.lef \
  $(foreach corner,slow typ fast,$(SPARE_LANE)/gc_lane_$(corner).lib $(LANE_BUILD)/gc_lane_$(corner).lib)
	python3 $< $(LANE_BUILD) $(SPARE_LANE) > $@ || { cat $@; exit 1; }
	@cat $@

# top: the release 1.1 final stage on the spared database, with the spared
# lane's views
spare_top_env := TOP_BUILD=$(SPARE_TOP) TOP_LANE_VIEWS=$(SPARE_LANE)
$(SPARE_TOP)/final.odb $(SPARE_TOP)/final.def $(SPARE_TOP)/final.v $(SPARE_TOP)/final.spef \
  $(foreach corner,slow typ fast,$(SPARE_TOP)/final_$(corner).spef) &: flow/top/final.tcl $(SPARE_TOP)/15_eco.odb \
  $(foreach corner,slow typ fast,$(SPARE_LANE)/gc_lane_$(corner).lib)
	$(spare_top_env) $(PNR) -no_init $< > $(SPARE_TOP)/logs/final.log 2>&1 \
	  || { tail -n 40 $(SPARE_TOP)/logs/final.log; exit 1; }
	@cat $(SPARE_TOP)/reports/final.rpt

$(SPARE_TOP)/reports/final_timing_%.rpt: flow/top/route_timing.tcl $(SPARE_TOP)/final.def
	$(spare_top_env) TOP_MODE=$* $(PNR) -no_init $< > $(SPARE_TOP)/logs/route_timing_$*.log 2>&1 \
	  || { tail -n 40 $(SPARE_TOP)/logs/route_timing_$*.log; exit 1; }
	@head -n 4 $@

$(SPARE_TOP)/final.gds: flow/top/gds.py $(SPARE_TOP)/final.def $(SPARE_LANE)/final.gds $(SPARE_LANE)/gc_lane.lef
	klayout -b -r $< -rd layout_def=$(SPARE_TOP)/final.def -rd lane_gds=$(SPARE_LANE)/final.gds \
	  -rd lane_lef=$(SPARE_LANE)/gc_lane.lef -rd out=$@ > $(SPARE_TOP)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(SPARE_TOP)/logs/gds.log; exit 1; }
	@tail -n 3 $(SPARE_TOP)/logs/gds.log

$(SPARE_TOP)/reports/compare.rpt: flow/spares/compare.py $(ECO_BUILD)/final.def $(SPARE_TOP)/final.def
	python3 $< $(ECO_BUILD)/final.def $(SPARE_TOP)/final.def spare_ sg13g2_fill_ > $@ || { cat $@; exit 1; }
	@tail -n 1 $@

# hand-off abstract and timing views of the spared top, one corner a session
$(SPARE_TOP)/sequim_gc_%.lib: flow/top/abstract.tcl $(SPARE_TOP)/final.def $(SPARE_TOP)/final_%.spef $(SPARE_LANE)/gc_lane_%.lib
	$(spare_top_env) TOP_CORNER=$* $(PNR) -no_init $< > $(SPARE_TOP)/logs/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(SPARE_TOP)/logs/abstract_$*.log; exit 1; }

$(SPARE_TOP)/sequim_gc.lef: $(SPARE_TOP)/sequim_gc_slow.lib

# the router's own rule check on each spared level, against its start
%/reports/route_check.rpt: flow/spares/route_check.tcl %/final.odb
	SPARE_CHECK_DB=$*/final.odb SPARE_CHECK_REPORT=$*/reports/route_check_markers.rpt \
	  $(PNR) -no_init $< > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	@grep -q 'Number of violations = 0\.' $@ || { grep 'violations' $@ | tail -n 3; echo "router rule check failed: $@"; exit 1; }
	@echo "$*: no router rule violation"

# the comparisons on any pair of layouts or view folders, for the self-test
SPARE_COMPARE_START ?= $(LANE_BUILD)/final.def
SPARE_COMPARE_SPARED ?= $(SPARE_LANE)/final.def
SPARE_VIEWS_START ?= $(LANE_BUILD)
SPARE_VIEWS_SPARED ?= $(SPARE_LANE)
.PHONY: check-spares-start check-spares-views
check-spares-start:
	python3 flow/spares/compare.py $(SPARE_COMPARE_START) $(SPARE_COMPARE_SPARED) spare_ sg13g2_fill_

check-spares-views:
	python3 flow/spares/views.py $(SPARE_VIEWS_START) $(SPARE_VIEWS_SPARED)

.PHONY: spares-lane spares-top spares-plan
spares-lane: $(SPARE_LANE)/final.gds $(SPARE_LANE)/gc_lane.lef $(SPARE_LANE)/reports/compare.rpt \
  $(SPARE_LANE)/reports/views.rpt $(SPARE_LANE)/reports/route_check.rpt \
  $(foreach corner,slow typ fast,$(SPARE_LANE)/reports/final_$(corner).rpt)
spares-top: spares-lane $(SPARE_TOP)/final.gds $(SPARE_TOP)/reports/compare.rpt $(SPARE_TOP)/reports/route_check.rpt \
  $(SPARE_TOP)/reports/final_timing_func.rpt $(SPARE_TOP)/reports/final_timing_shift.rpt

# The plans are committed. This target derives them again from the start
# databases, to be compared with the committed files.
spares-plan: $(LANE_BUILD)/final.odb $(ECO_BUILD)/final.odb
	@mkdir -p build/spares_plan
	SPARE_START=$(LANE_BUILD)/final.odb SPARE_CELLS=build/spares_plan/gc_lane_cells.csv $(PNR) -no_init flow/spares/cells.tcl > build/spares_plan/gc_lane_cells.log 2>&1
	SPARE_START=$(ECO_BUILD)/final.odb SPARE_CELLS=build/spares_plan/sequim_gc_cells.csv $(PNR) -no_init flow/spares/cells.tcl > build/spares_plan/sequim_gc_cells.log 2>&1
	python3 flow/spares/plan.py build/spares_plan/gc_lane_cells.csv flow/spares/cluster.csv gc_lane build/spares_plan/gc_lane.plan.csv
	python3 flow/spares/plan.py build/spares_plan/sequim_gc_cells.csv flow/spares/cluster.csv sequim_gc build/spares_plan/sequim_gc.plan.csv
	diff flow/spares/gc_lane.plan.csv build/spares_plan/gc_lane.plan.csv
	diff flow/spares/sequim_gc.plan.csv build/spares_plan/sequim_gc.plan.csv

# pictures with the spare clusters highlighted
$(SPARE_LANE)/spares.png: flow/spares/picture.tcl $(SPARE_LANE)/final.def
	QT_QPA_PLATFORM=offscreen SPARE_BUILD=$(SPARE_LANE) SPARE_MACROS="$(spare_lane_macros)" SPARE_BLOCK_LEFS= \
	  SPARE_PICTURE_RESOLUTION=1.5 $(LAYOUT_VIEWER) -no_init $< > $(SPARE_LANE)/logs/picture.log 2>&1 \
	  || { tail -n 40 $(SPARE_LANE)/logs/picture.log; exit 1; }

$(SPARE_TOP)/spares.png: flow/spares/picture.tcl $(SPARE_TOP)/final.def $(SPARE_LANE)/gc_lane.lef
	QT_QPA_PLATFORM=offscreen SPARE_BUILD=$(SPARE_TOP) SPARE_MACROS="$(spare_top_macros)" SPARE_BLOCK_LEFS=$(SPARE_LANE)/gc_lane.lef \
	  SPARE_PICTURE_RESOLUTION=3.44 $(LAYOUT_VIEWER) -no_init $< > $(SPARE_TOP)/logs/picture.log 2>&1 \
	  || { tail -n 40 $(SPARE_TOP)/logs/picture.log; exit 1; }

# The project's own checks on both spared levels, with sign-off's
# parasitics. The chains are release 1.1's: the spare flops are on none.
spare_checks := CHECK_LANE_ODB=$(SPARE_LANE)/final.odb CHECK_LANE_DEF=$(SPARE_LANE)/final.def \
  CHECK_LANE_NETLIST=$(SPARE_LANE)/final.v CHECK_LANE_SPEF='build/signoff/gc_lane_spares/parasitics/{corner}.spef' \
  CHECK_TOP_ODB=$(SPARE_TOP)/final.odb CHECK_TOP_DEF=$(SPARE_TOP)/final.def \
  CHECK_TOP_NETLIST=$(SPARE_TOP)/final.v CHECK_TOP_SPEF='build/signoff/sequim_gc_spares/parasitics/{corner}.spef' \
  CHECK_RTL_DIR=$(ECO_COPY)/rtl CHECK_TOP_CHAINS="$(ECO_TOP_CHAINS)" CHECK_ANTENNA_GDS=$(SPARE_TOP)/final.gds \
  CHECK_LANE_SPARES_DEF=$(SPARE_LANE)/final.def CHECK_TOP_SPARES_DEF=$(SPARE_TOP)/final.def \
  CHECK_LANE_SPARES_ODB=$(SPARE_LANE)/final.odb CHECK_SPARES_LANE_LEF=$(SPARE_LANE)/gc_lane.lef

.PHONY: spare-checks
spare-checks: $(SPARE_LANE)/reports/compare.rpt $(SPARE_LANE)/reports/views.rpt $(SPARE_LANE)/reports/route_check.rpt \
  $(SPARE_TOP)/reports/compare.rpt $(SPARE_TOP)/reports/route_check.rpt
	$(MAKE) --no-print-directory -k checks check-spares $(spare_checks)

# the cluster table of the integration notes
doc/spare_clusters.rst: flow/spares/table.py flow/spares/gc_lane.plan.csv flow/spares/sequim_gc.plan.csv \
  $(SPARE_LANE)/final.def $(SPARE_TOP)/final.def
	python3 $< $@ gc_lane flow/spares/gc_lane.plan.csv $(SPARE_LANE)/final.def \
	  sequim_gc flow/spares/sequim_gc.plan.csv $(SPARE_TOP)/final.def
