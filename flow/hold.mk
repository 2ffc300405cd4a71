# Release 1.3: move hold, by a metal-only ECO on the spared top of release
# 1.2. The patches of eco/move_hold/ go on the release 1.1 patched copy; the
# released rtl/, tb/ and model/ stay as they are.

HOLD_PATCHES := eco/move_hold
HOLD_COPY := build/eco_move_hold
HOLD_BUILD := build/sequim_gc_hold
HOLD_TOP_RTL = $(call eco_rtl,$(HOLD_COPY)/rtl)

# The HOLD flop (spare_c28_dff_0) is stitched in among the clk_cfg flops of
# chain 0, so chain 0 is one flop longer than in release 1.2. The scan and
# floorplan checks count it as a scan flop only with the used spares given
# (CHECK_TOP_SPARES_USED).
HOLD_TOP_CHAINS := 2368 2352

.PHONY: hold-copy hold-synth

hold-copy: $(HOLD_COPY)/design.json
$(HOLD_COPY)/design.json: design.json $(wildcard $(ECO_PATCHES)/*.patch) $(wildcard $(HOLD_PATCHES)/*.patch) \
  $(TOP_RTL) $(wildcard tb/*) $(wildcard model/*.sv)
	rm -rf $(HOLD_COPY).new
	mkdir -p $(HOLD_COPY).new
	cp -r rtl tb model design.json $(HOLD_COPY).new/
	rm -rf $(HOLD_COPY).new/model/murphi
	set -e; for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)) $(sort $(wildcard $(HOLD_PATCHES)/*.patch)); do \
	  patch -s -d $(HOLD_COPY).new -p1 < $$patch; done
	sed -i -e 's|"rtl/|"$(HOLD_COPY)/rtl/|' -e 's|"tb/|"$(HOLD_COPY)/tb/|' -e 's|"model/|"$(HOLD_COPY)/model/|' \
	  $(HOLD_COPY).new/design.json
	@# files whose content is unchanged keep their dates, so that a bench patch does not start synthesis again
	mkdir -p $(HOLD_COPY)
	rsync -rc --delete $(HOLD_COPY).new/ $(HOLD_COPY)/
	rm -rf $(HOLD_COPY).new
	touch $@

# the patched top by the same synthesis script: the equivalence reference
hold-synth: $(HOLD_BUILD)/synth.v
$(HOLD_TOP_RTL): | $(HOLD_COPY)/design.json
$(HOLD_BUILD)/synth.v: $(HOLD_TOP_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(@D)
	rm -rf $(@D)/synth_stages
	$(SYNTH) tools/synth.tcl sequim_gc $(@D) $(TOP_SDC) gc_lane $(THREADS) $(HOLD_TOP_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(@D)/synth.log || true
	cat $(@D)/synth_counts.txt

# The metal-only ECO on the spared top: the new logic mapped onto its
# spares, the changed nets routed with every other net held, the routed
# nets spliced into the edited layout.
hold_start := $(SPARE_TOP)/final.odb
hold_lefs := $(foreach macro,$(spare_top_macros),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) $(SPARE_LANE)/gc_lane.lef
hold_lists := $(HOLD_BUILD)/eco_routed_nets.txt $(HOLD_BUILD)/eco_tapped_nets.txt

$(HOLD_BUILD)/eco_plan.tcl $(HOLD_BUILD)/eco_spares.csv $(hold_lists) $(HOLD_BUILD)/eco_taps.txt &: flow/hold/map.py flow/hold/netlist.py \
  $(SPARE_TOP)/final.v $(SPARE_TOP)/final.def $(SPARE_LANE)/gc_lane.lef
	@mkdir -p $(HOLD_BUILD)/logs $(HOLD_BUILD)/reports
	python3 $< $(SPARE_TOP)/final.v $(SPARE_TOP)/final.def $(ECO_LIBERTY) $(HOLD_BUILD)/eco_plan.tcl \
	  $(HOLD_BUILD)/eco_spares.csv $(hold_lists) $(HOLD_BUILD)/eco_taps.txt $(hold_lefs) > $(HOLD_BUILD)/logs/map.log || { cat $(HOLD_BUILD)/logs/map.log; exit 1; }
	@cat $(HOLD_BUILD)/logs/map.log

$(HOLD_BUILD)/eco_edited.def $(HOLD_BUILD)/start_state.tcl &: flow/hold/edit.tcl $(HOLD_BUILD)/eco_plan.tcl $(hold_start)
	@mkdir -p $(HOLD_BUILD)/logs $(HOLD_BUILD)/reports
	HOLD_BUILD=$(HOLD_BUILD) HOLD_START=$(hold_start) $(PNR) -no_init $< > $(HOLD_BUILD)/logs/edit.log 2>&1 \
	  || { tail -n 40 $(HOLD_BUILD)/logs/edit.log; exit 1; }
	@grep '^hold edit' $(HOLD_BUILD)/logs/edit.log

$(HOLD_BUILD)/eco_held.def: flow/hold/held.py flow/spares/hold.py $(HOLD_BUILD)/eco_edited.def $(hold_lists)
	python3 $< $(spare_tech_lef) $(HOLD_BUILD)/eco_edited.def $@ $(hold_lists)

$(HOLD_BUILD)/eco_routed.def: flow/hold/route.tcl $(HOLD_BUILD)/eco_held.def
	HOLD_BUILD=$(HOLD_BUILD) HOLD_MACROS="$(spare_top_macros)" HOLD_BLOCK_LEFS=$(SPARE_LANE)/gc_lane.lef \
	  $(PNR) -no_init $< > $(HOLD_BUILD)/logs/route.log 2>&1 || { tail -n 40 $(HOLD_BUILD)/logs/route.log; exit 1; }
	@grep -E 'violations are left|DRT-9910|Number of violations' $(HOLD_BUILD)/logs/route.log | tail -n 1 || true

$(HOLD_BUILD)/eco_spliced.def: flow/hold/splice.py $(HOLD_BUILD)/eco_edited.def $(HOLD_BUILD)/eco_routed.def $(hold_lists)
	python3 $< $(HOLD_BUILD)/eco_edited.def $(HOLD_BUILD)/eco_routed.def $@ $(hold_lists) \
	  $(HOLD_BUILD)/reports/eco_route_drc.rpt

$(HOLD_BUILD)/15_eco.odb: flow/hold/assemble.tcl $(HOLD_BUILD)/eco_spliced.def $(HOLD_BUILD)/start_state.tcl
	HOLD_BUILD=$(HOLD_BUILD) HOLD_MACROS="$(spare_top_macros)" HOLD_BLOCK_LEFS=$(SPARE_LANE)/gc_lane.lef \
	  $(PNR) -no_init $< > $(HOLD_BUILD)/logs/assemble.log 2>&1 || { tail -n 40 $(HOLD_BUILD)/logs/assemble.log; exit 1; }

# the release 1.1 final stage on the edited database, with the spared lane's
# views
hold_top_env := TOP_BUILD=$(HOLD_BUILD) TOP_LANE_VIEWS=$(SPARE_LANE)
$(HOLD_BUILD)/final.odb $(HOLD_BUILD)/final.def $(HOLD_BUILD)/final.v $(HOLD_BUILD)/final.spef \
  $(foreach corner,slow typ fast,$(HOLD_BUILD)/final_$(corner).spef) &: flow/top/final.tcl $(HOLD_BUILD)/15_eco.odb \
  $(foreach corner,slow typ fast,$(SPARE_LANE)/gc_lane_$(corner).lib)
	$(hold_top_env) $(PNR) -no_init $< > $(HOLD_BUILD)/logs/final.log 2>&1 \
	  || { tail -n 40 $(HOLD_BUILD)/logs/final.log; exit 1; }
	@cat $(HOLD_BUILD)/reports/final.rpt

$(HOLD_BUILD)/reports/final_timing_%.rpt: flow/top/route_timing.tcl $(HOLD_BUILD)/final.def
	$(hold_top_env) TOP_MODE=$* $(PNR) -no_init $< > $(HOLD_BUILD)/logs/route_timing_$*.log 2>&1 \
	  || { tail -n 40 $(HOLD_BUILD)/logs/route_timing_$*.log; exit 1; }
	@head -n 4 $@

$(HOLD_BUILD)/final.gds: flow/top/gds.py $(HOLD_BUILD)/final.def $(SPARE_LANE)/final.gds $(SPARE_LANE)/gc_lane.lef
	klayout -b -r $< -rd layout_def=$(HOLD_BUILD)/final.def -rd lane_gds=$(SPARE_LANE)/final.gds \
	  -rd lane_lef=$(SPARE_LANE)/gc_lane.lef -rd out=$@ > $(HOLD_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(HOLD_BUILD)/logs/gds.log; exit 1; }
	@tail -n 3 $(HOLD_BUILD)/logs/gds.log

# hand-off abstract and timing views of the release 1.3 top, one corner a session
$(HOLD_BUILD)/sequim_gc_%.lib: flow/top/abstract.tcl $(HOLD_BUILD)/final.def $(HOLD_BUILD)/final_%.spef $(SPARE_LANE)/gc_lane_%.lib
	$(hold_top_env) TOP_CORNER=$* $(PNR) -no_init $< > $(HOLD_BUILD)/logs/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(HOLD_BUILD)/logs/abstract_$*.log; exit 1; }

$(HOLD_BUILD)/sequim_gc.lef: $(HOLD_BUILD)/sequim_gc_slow.lib

.PHONY: hold-top
hold-top: $(HOLD_COPY)/design.json $(HOLD_BUILD)/synth.v $(HOLD_BUILD)/reports/compare.rpt \
  $(HOLD_BUILD)/final.gds $(HOLD_BUILD)/reports/route_check.rpt \
  $(HOLD_BUILD)/reports/final_timing_func.rpt $(HOLD_BUILD)/reports/final_timing_shift.rpt

# the edited netlist against the patched RTL's, over random vectors, ahead
# of the formal proof of sign-off
$(HOLD_BUILD)/reports/compare.rpt: flow/hold/compare.py flow/hold/map.py flow/hold/netlist.py \
  $(HOLD_BUILD)/synth.v $(HOLD_BUILD)/final.v
	python3 $< $(HOLD_BUILD)/synth.v $(HOLD_BUILD)/final.v $(ECO_LIBERTY) $(hold_lefs) > $@ || { cat $@; exit 1; }
	@cat $@

# The project's own checks on the spared lane and the release 1.3 top, with
# sign-off's parasitics.
hold_checks := CHECK_LANE_ODB=$(SPARE_LANE)/final.odb CHECK_LANE_DEF=$(SPARE_LANE)/final.def \
  CHECK_LANE_NETLIST=$(SPARE_LANE)/final.v CHECK_LANE_SPEF='build/signoff/gc_lane_spares/parasitics/{corner}.spef' \
  CHECK_TOP_ODB=$(HOLD_BUILD)/final.odb CHECK_TOP_DEF=$(HOLD_BUILD)/final.def \
  CHECK_TOP_NETLIST=$(HOLD_BUILD)/final.v CHECK_TOP_SPEF='build/signoff/sequim_gc_hold/parasitics/{corner}.spef' \
  CHECK_RTL_DIR=$(HOLD_COPY)/rtl CHECK_TOP_CHAINS="$(HOLD_TOP_CHAINS)" CHECK_ANTENNA_GDS=$(HOLD_BUILD)/final.gds \
  CHECK_LANE_SPARES_DEF=$(SPARE_LANE)/final.def CHECK_TOP_SPARES_DEF=$(HOLD_BUILD)/final.def \
  CHECK_TOP_SPARES_USED=$(HOLD_BUILD)/eco_spares.csv \
  CHECK_LANE_SPARES_ODB=$(SPARE_LANE)/final.odb CHECK_SPARES_LANE_LEF=$(SPARE_LANE)/gc_lane.lef \
  CHECK_MASKS_NEW=$(HOLD_BUILD)/final.gds CHECK_MASKS_OLD=$(SPARE_TOP)/final.gds

.PHONY: hold-checks
hold-checks: $(HOLD_BUILD)/reports/taps_before.rpt $(HOLD_BUILD)/reports/taps_after.rpt $(SPARE_LANE)/reports/compare.rpt $(SPARE_LANE)/reports/views.rpt $(SPARE_LANE)/reports/route_check.rpt \
  $(HOLD_BUILD)/reports/route_check.rpt $(HOLD_BUILD)/reports/compare.rpt
	$(MAKE) --no-print-directory -k checks check-spares check-masks $(hold_checks)

# slack through the candidate joins of the hold term, before the ECO and
# after it, at the slow corner with the flow's extraction
$(HOLD_BUILD)/reports/taps_%.rpt: flow/hold/taps.tcl $(HOLD_BUILD)/eco_taps.txt $(HOLD_BUILD)/final.def
	$(if $(filter before,$*),TOP_BUILD=$(SPARE_TOP),TOP_BUILD=$(HOLD_BUILD)) TOP_LANE_VIEWS=$(SPARE_LANE) \
	  HOLD_TAPS=$(HOLD_BUILD)/eco_taps.txt HOLD_REPORT=$@ $(PNR) -no_init $< > $(HOLD_BUILD)/logs/taps_$*.log 2>&1 \
	  || { tail -n 20 $(HOLD_BUILD)/logs/taps_$*.log; exit 1; }
	@cat $@

# pictures of the top and of its register file corner, with the used spares,
# the new nets and the changed start nets highlighted
$(HOLD_BUILD)/hold.png: flow/hold/picture.tcl $(HOLD_BUILD)/final.def $(HOLD_BUILD)/eco_spares.csv $(SPARE_LANE)/gc_lane.lef
	QT_QPA_PLATFORM=offscreen HOLD_BUILD=$(HOLD_BUILD) HOLD_MACROS="$(spare_top_macros)" HOLD_BLOCK_LEFS=$(SPARE_LANE)/gc_lane.lef \
	  HOLD_PICTURE_RESOLUTION=3.44 $(LAYOUT_VIEWER) -no_init $< > $(HOLD_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 40 $(HOLD_BUILD)/logs/picture.log; exit 1; }
