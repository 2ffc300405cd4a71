# Release 1.1: the error flags, as a functional ECO on the routed 1.0 top.
# The frozen rtl/, tb/ and model/ stay as they are. The patches in
# eco/err_flags/ are applied to a copy in build/, and the ECO works on the
# database that the 1.0 flow rebuilds.

ECO_PATCHES := eco/err_flags
ECO_COPY := build/eco_err_flags
ECO_BUILD := build/sequim_gc_eco
ECO_START := $(TOP_BUILD)/15_eco.odb

eco_rtl = $(1)/common/gc_pkg.sv $(filter-out $(1)/common/gc_pkg.sv,$(sort $(wildcard $(1)/common/*.sv))) \
  $(sort $(wildcard $(1)/lane/*.sv)) $(sort $(wildcard $(1)/top/*.sv))
ECO_TOP_RTL = $(call eco_rtl,$(ECO_COPY)/rtl)
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-copy eco-synth eco-edit eco-final eco-top eco-picture

# patched copy of the design, bench and model, with a design file that
# names it
eco-copy: $(ECO_COPY)/design.json
$(ECO_COPY)/design.json: design.json $(wildcard $(ECO_PATCHES)/*.patch) $(TOP_RTL) $(wildcard tb/*) $(wildcard model/*.sv)
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model design.json $(ECO_COPY)/
	rm -rf $(ECO_COPY)/model/murphi
	set -e; for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)); do \
	  patch -s -d $(ECO_COPY) -p1 < $$patch; done
	sed -i -e 's|"rtl/|"$(ECO_COPY)/rtl/|' -e 's|"tb/|"$(ECO_COPY)/tb/|' -e 's|"model/|"$(ECO_COPY)/model/|' $@

# the patched top by the same synthesis script
eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.v: $(ECO_COPY)/design.json $(TOP_SDC) tools/synth.tcl
	mkdir -p $(@D)
	rm -rf $(@D)/synth_stages
	$(SYNTH) tools/synth.tcl sequim_gc $(@D) $(TOP_SDC) gc_lane $(THREADS) $(ECO_TOP_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(@D)/synth.log || true
	cat $(@D)/synth_counts.txt

# changed registers and the cells of their new cones
$(ECO_BUILD)/cones.tcl: flow/eco/cones.py flow/eco/logic.py $(TOP_BUILD)/synth.v $(ECO_BUILD)/synth.v $(TOP_BUILD)/final.v
	python3 flow/eco/cones.py $(TOP_BUILD)/synth.v $(ECO_BUILD)/synth.v $(ECO_LIBERTY) $(TOP_BUILD)/final.v $@ \
	  > $(ECO_BUILD)/cones.log
	head -n 30 $(ECO_BUILD)/cones.log

# the edit, placement, clock, scan and routing of the changed nets
define run_eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@start=$$(date +%s); \
	TOP_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) $(PNR) -no_init $< > $(ECO_BUILD)/logs/$(basename $(notdir $<)).log 2>&1 \
	  || { tail -n 40 $(ECO_BUILD)/logs/$(basename $(notdir $<)).log; exit 1; }; \
	echo "eco $(basename $(notdir $<)): $$(( $$(date +%s) - start )) s"
endef

eco-edit: $(ECO_BUILD)/eco_3_routed.odb
$(ECO_BUILD)/eco_3_routed.odb: flow/eco/edit.tcl flow/eco/eco_procs.tcl $(ECO_BUILD)/cones.tcl $(ECO_START) $(top_timed)
	$(run_eco_stage)
	@cat $(ECO_BUILD)/reports/eco_edit.rpt

# repair of the changed paths; the result takes the name that the top's
# final stage reads
$(ECO_BUILD)/15_eco.odb: flow/eco/repair.tcl $(ECO_BUILD)/eco_3_routed.odb
	$(run_eco_stage)
	@cat $(ECO_BUILD)/reports/eco_repair.rpt

# views, layout and reports by the top's own final stages
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef \
  $(foreach corner,slow typ fast,$(ECO_BUILD)/final_$(corner).spef) &: flow/top/final.tcl $(ECO_BUILD)/15_eco.odb
	$(run_eco_stage)
	@cat $(ECO_BUILD)/reports/final.rpt

$(ECO_BUILD)/reports/final_timing_%.rpt: flow/top/route_timing.tcl $(ECO_BUILD)/final.def
	@mkdir -p $(ECO_BUILD)/logs
	TOP_BUILD=$(ECO_BUILD) TOP_MODE=$* $(PNR) -no_init $< > $(ECO_BUILD)/logs/route_timing_$*.log 2>&1 \
	  || { tail -n 40 $(ECO_BUILD)/logs/route_timing_$*.log; exit 1; }
	@head -n 4 $@

$(ECO_BUILD)/final.gds: flow/top/gds.py $(ECO_BUILD)/final.def $(TOP_LANE_VIEWS)/final.gds
	@mkdir -p $(ECO_BUILD)/logs
	klayout -b -r $< -rd layout_def=$(ECO_BUILD)/final.def -rd lane_gds=$(TOP_LANE_VIEWS)/final.gds \
	  -rd lane_lef=$(TOP_LANE_VIEWS)/gc_lane.lef -rd out=$@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -n 3 $(ECO_BUILD)/logs/gds.log

$(ECO_BUILD)/final.png: flow/top/picture.tcl $(ECO_BUILD)/final.def
	@mkdir -p $(ECO_BUILD)/logs
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(ECO_BUILD) TOP_PICTURE=final $(LAYOUT_VIEWER) -no_init $< \
	  > $(ECO_BUILD)/logs/picture_final.log 2>&1 || { tail -n 40 $(ECO_BUILD)/logs/picture_final.log; exit 1; }

eco-final: $(ECO_BUILD)/final.def $(ECO_BUILD)/reports/final_timing_func.rpt $(ECO_BUILD)/reports/final_timing_shift.rpt
eco-top: eco-final $(ECO_BUILD)/final.gds
eco-picture: $(ECO_BUILD)/final.png

# hand-off abstract and timing views of the ECO'd top, one corner a session
$(ECO_BUILD)/sequim_gc_%.lib: flow/top/abstract.tcl $(ECO_BUILD)/final.def $(ECO_BUILD)/final_%.spef $(LANE_BUILD)/gc_lane_%.lib
	TOP_BUILD=$(ECO_BUILD) TOP_CORNER=$* $(PNR) -no_init $< > $(ECO_BUILD)/logs/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/abstract_$*.log; exit 1; }

$(ECO_BUILD)/sequim_gc.lef: $(ECO_BUILD)/sequim_gc_slow.lib

# The project's own checks on the ECO'd top with sign-off's parasitics. Chain
# 0 takes the 15 new flops (5 of clk_cfg, 10 of clk) and chain 1 keeps the 2,352
# of release 1.0.
ECO_TOP_CHAINS := 2367 2352
eco_checks := CHECK_TOP_ODB=$(ECO_BUILD)/final.odb CHECK_TOP_DEF=$(ECO_BUILD)/final.def \
  CHECK_TOP_NETLIST=$(ECO_BUILD)/final.v CHECK_TOP_SPEF='build/signoff/sequim_gc_eco/parasitics/{corner}.spef' \
  CHECK_RTL_DIR=$(ECO_COPY)/rtl CHECK_TOP_CHAINS="$(ECO_TOP_CHAINS)" CHECK_ANTENNA_GDS=$(ECO_BUILD)/final.gds

.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory -k checks $(eco_checks)
