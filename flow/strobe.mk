# Releases 1.3.1, 1.4.1 and 1.5.1: RANGE_WRITTEN set only by a range write
# that selects a byte, in each delivered line by a metal-only ECO on its
# released top. The patches of eco/range_strobe/ go on the line's patched
# copy; the released copies and layouts are built as before and are the
# ECO's start.

STROBE_PATCHES := eco/range_strobe
STROBE_RTL_PATCH := $(STROBE_PATCHES)/rtl.patch
STROBE_LP_PATCH := $(STROBE_PATCHES)/lp/rtl.patch
STROBE_TB_PATCH := $(STROBE_PATCHES)/tb.patch
STROBE_COPY := build/eco_range_strobe
G125_STROBE_COPY := build/g125_strobe
LP_STROBE_COPY := build/lp_strobe

line_patches := $(sort $(wildcard $(ECO_PATCHES)/*.patch)) $(sort $(wildcard $(HOLD_PATCHES)/*.patch))

# patched copy of the top's design, bench and model: folder, patches, design file edits
define strobe_copy
$(1)/design.json: design.json flow/g125/design.py $(2) $(TOP_RTL) $(wildcard tb/*) $(wildcard model/*.sv)
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r rtl tb model design.json $(1).new/
	rm -rf $(1).new/model/murphi
	set -e; for patch in $(2); do patch -s -d $(1).new -p1 < $$$$patch; done
	sed -i -e 's|"rtl/|"$(1)/rtl/|' -e 's|"tb/|"$(1)/tb/|' -e 's|"model/|"$(1)/model/|' $(1).new/design.json
	$(if $(3),python3 flow/g125/design.py $(1).new/design.json $(1).new/design.json $(3))
	@# files whose content is unchanged keep their dates, so that a bench change does not start synthesis again
	mkdir -p $(1)
	rsync -rc --delete $(1).new/ $(1)/
	rm -rf $(1).new
	touch $$@
endef

$(eval $(call strobe_copy,$(STROBE_COPY),$(line_patches) $(STROBE_RTL_PATCH) $(STROBE_TB_PATCH)))
$(eval $(call strobe_copy,$(G125_STROBE_COPY),$(line_patches) $(sort $(wildcard $(G125_PATCHES)/*.patch)) \
  $(STROBE_RTL_PATCH) $(STROBE_TB_PATCH),clk=8.00 clk_cfg=16.00 sdc=constraints/sequim_gc_g125.func.sdc))
$(eval $(call strobe_copy,$(LP_STROBE_COPY),$(line_patches) $(sort $(wildcard $(LP_PATCHES)/*.patch)) \
  $(STROBE_LP_PATCH) $(STROBE_TB_PATCH),sdc=constraints/sequim_gc_lp.func.sdc))

.PHONY: strobe-copy
strobe-copy: $(STROBE_COPY)/design.json $(G125_STROBE_COPY)/design.json $(LP_STROBE_COPY)/design.json

# the mended tops by the same synthesis script, each with its line's
# constraints: the equivalence references. The recipe lists the sources when
# it runs, because the copy may not exist when make reads this file.
STROBE_TOP := build/sequim_gc_strobe
G125_STROBE_TOP := build/sequim_gc_g125_strobe
LP_STROBE_TOP := build/sequim_gc_lp_strobe

define strobe_synth
$(call eco_rtl,$(2)/rtl): | $(2)/design.json
$(1)/synth.v: $(call eco_rtl,$(2)/rtl) $(3) tools/synth.tcl
	mkdir -p $$(@D)
	rm -rf $$(@D)/synth_stages
	$$(SYNTH) tools/synth.tcl sequim_gc $$(@D) $(3) gc_lane $$(THREADS) $$(call eco_rtl,$(2)/rtl) \
	  > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; false; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $$(@D)/synth.log || true
	cat $$(@D)/synth_counts.txt
endef

$(eval $(call strobe_synth,$(STROBE_TOP),$(STROBE_COPY),$(TOP_SDC)))
$(eval $(call strobe_synth,$(G125_STROBE_TOP),$(G125_STROBE_COPY),constraints/sequim_gc_g125.func.sdc))
$(eval $(call strobe_synth,$(LP_STROBE_TOP),$(LP_STROBE_COPY),constraints/sequim_gc_lp.func.sdc))

.PHONY: strobe-synth
strobe-synth: $(STROBE_TOP)/synth.v $(G125_STROBE_TOP)/synth.v $(LP_STROBE_TOP)/synth.v

# The metal-only ECO on each released top: the strobe term mapped onto its
# spares (flow/strobe/map.py), then the move hold's edit, route, splice and
# assembly stages, and the top's own final stages with the line's
# constraints, settings and lane views.
# build, start build, lane views, constraints, settings, spares to pass
# over, spares already used
define strobe_eco
$(1)/eco_plan.tcl $(1)/eco_spares.csv $(1)/eco_routed_nets.txt $(1)/eco_tapped_nets.txt &: flow/strobe/map.py \
  flow/hold/map.py flow/hold/netlist.py $(2)/final.v $(2)/final.def $(3)/gc_lane.lef
	@mkdir -p $(1)/logs $(1)/reports
	STROBE_SPARES_AVOID="$(6)" python3 $$< $(2)/final.v $(2)/final.def $$(ECO_LIBERTY) $(1)/eco_plan.tcl $(1)/eco_spares.csv \
	  $(1)/eco_routed_nets.txt $(1)/eco_tapped_nets.txt \
	  $$(foreach macro,$$(spare_top_macros),$$(KIT_REF)/sg13g2_sram/lef/$$(macro).lef) $(3)/gc_lane.lef \
	  > $(1)/logs/map.log || { cat $(1)/logs/map.log; exit 1; }
	@cat $(1)/logs/map.log

$(1)/eco_edited.def $(1)/start_state.tcl &: flow/hold/edit.tcl $(1)/eco_plan.tcl $(2)/final.odb
	HOLD_BUILD=$(1) HOLD_START=$(2)/final.odb $$(PNR) -no_init $$< > $(1)/logs/edit.log 2>&1 \
	  || { tail -n 40 $(1)/logs/edit.log; exit 1; }
	@grep '^hold edit' $(1)/logs/edit.log

$(1)/eco_held.def: flow/hold/held.py flow/spares/hold.py $(1)/eco_edited.def $(1)/eco_routed_nets.txt $(1)/eco_tapped_nets.txt
	python3 $$< $$(spare_tech_lef) $(1)/eco_edited.def $$@ $(1)/eco_routed_nets.txt $(1)/eco_tapped_nets.txt

$(1)/eco_routed.def: flow/hold/route.tcl $(1)/eco_held.def $(3)/gc_lane.lef
	HOLD_BUILD=$(1) HOLD_MACROS="$$(spare_top_macros)" HOLD_BLOCK_LEFS=$(3)/gc_lane.lef \
	  $$(PNR) -no_init $$< > $(1)/logs/route.log 2>&1 || { tail -n 40 $(1)/logs/route.log; exit 1; }
	@grep -E 'violations are left|DRT-9910|Number of violations' $(1)/logs/route.log | tail -n 1 || true

$(1)/eco_spliced.def: flow/hold/splice.py $(1)/eco_edited.def $(1)/eco_routed.def
	python3 $$< $(1)/eco_edited.def $(1)/eco_routed.def $$@ $(1)/eco_routed_nets.txt $(1)/eco_tapped_nets.txt \
	  $(1)/reports/eco_route_drc.rpt

$(1)/15_eco.odb: flow/hold/assemble.tcl $(1)/eco_spliced.def $(1)/start_state.tcl
	HOLD_BUILD=$(1) HOLD_MACROS="$$(spare_top_macros)" HOLD_BLOCK_LEFS=$(3)/gc_lane.lef \
	  $$(PNR) -no_init $$< > $(1)/logs/assemble.log 2>&1 || { tail -n 40 $(1)/logs/assemble.log; exit 1; }

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef \
  $$(foreach corner,slow typ fast,$(1)/final_$$(corner).spef) &: flow/top/final.tcl $(1)/15_eco.odb \
  $$(foreach corner,slow typ fast,$(3)/gc_lane_$$(corner).lib)
	TOP_BUILD=$(1) TOP_LANE_VIEWS=$(3) $(4) $(5) $$(PNR) -no_init $$< > $(1)/logs/final.log 2>&1 \
	  || { tail -n 40 $(1)/logs/final.log; exit 1; }
	@cat $(1)/reports/final.rpt

$(1)/reports/final_timing_%.rpt: flow/top/route_timing.tcl $(1)/final.def
	TOP_BUILD=$(1) TOP_LANE_VIEWS=$(3) $(4) $(5) TOP_MODE=$$* $$(PNR) -no_init $$< > $(1)/logs/route_timing_$$*.log 2>&1 \
	  || { tail -n 40 $(1)/logs/route_timing_$$*.log; exit 1; }
	@head -n 4 $$@

$(1)/final.gds: flow/top/gds.py $(1)/final.def $(3)/final.gds $(3)/gc_lane.lef
	klayout -b -r $$< -rd layout_def=$(1)/final.def -rd lane_gds=$(3)/final.gds \
	  -rd lane_lef=$(3)/gc_lane.lef -rd out=$$@ > $(1)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(1)/logs/gds.log; exit 1; }
	@tail -n 3 $(1)/logs/gds.log

# hand-off abstract and timing views, one corner a session
$(1)/sequim_gc_%.lib: flow/top/abstract.tcl $(1)/final.def $(1)/final_%.spef $(3)/gc_lane_%.lib
	TOP_BUILD=$(1) TOP_LANE_VIEWS=$(3) $(4) $(5) TOP_CORNER=$$* $$(PNR) -no_init $$< > $(1)/logs/abstract_$$*.log 2>&1 \
	  || { tail -n 20 $(1)/logs/abstract_$$*.log; exit 1; }

$(1)/sequim_gc.lef: $(1)/sequim_gc_slow.lib

# the edited netlist against the mended RTL's, over random vectors, ahead
# of the formal proof of sign-off
$(1)/reports/compare.rpt: flow/strobe/compare.py flow/hold/map.py flow/hold/netlist.py $(1)/synth.v $(1)/final.v
	python3 $$< $(1)/synth.v $(1)/final.v $$(ECO_LIBERTY) \
	  $$(foreach macro,$$(spare_top_macros),$$(KIT_REF)/sg13g2_sram/lef/$$(macro).lef) $(3)/gc_lane.lef > $$@ \
	  || { cat $$@; exit 1; }
	@cat $$@

$(1)/final.png: flow/top/picture.tcl $(1)/final.def
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(1) TOP_LANE_VIEWS=$(3) $(4) $(5) TOP_PICTURE=final $$(LAYOUT_VIEWER) -no_init $$< \
	  > $(1)/logs/picture_final.log 2>&1 || { tail -n 40 $(1)/logs/picture_final.log; exit 1; }

# every spare in use: the line's earlier ECO's and this one's
$(1)/spares_used.csv: $(7) $(1)/eco_spares.csv
	{ head -n 1 $(1)/eco_spares.csv; for list in $$^; do tail -n +2 $$$$list; done; } > $$@

# the top with the used spares, the new nets and the changed start nets
# highlighted, and a detail around the spares
$(1)/strobe.png: flow/strobe/picture.tcl $(1)/final.def $(1)/eco_spares.csv
	QT_QPA_PLATFORM=offscreen HOLD_BUILD=$(1) HOLD_MACROS="$$(spare_top_macros)" HOLD_BLOCK_LEFS=$(3)/gc_lane.lef \
	  $$(LAYOUT_VIEWER) -no_init $$< > $(1)/logs/picture.log 2>&1 || { tail -n 40 $(1)/logs/picture.log; exit 1; }

$(1)/eco: $(1)/spares_used.csv $(1)/final.gds $(1)/sequim_gc.lef $(1)/reports/compare.rpt $(1)/reports/route_check.rpt \
  $(1)/reports/final_timing_func.rpt $(1)/reports/final_timing_shift.rpt \
  $$(foreach corner,typ fast,$(1)/sequim_gc_$$(corner).lib)
	touch $$@
endef

# The router found no access point on the output of spare_c26_and2_0 of
# release 1.3, shut in by the wiring held around it.
$(eval $(call strobe_eco,$(STROBE_TOP),$(HOLD_BUILD),$(SPARE_LANE),,,spare_c26_and2_0,$(HOLD_BUILD)/eco_spares.csv))
$(eval $(call strobe_eco,$(G125_STROBE_TOP),$(G125_TOP_SPARES),$(G125_LANE_SPARES),TOP_SDC=constraints/sequim_gc_g125.func.sdc,TOP_SETTINGS=flow/g125/top.tcl))
$(eval $(call strobe_eco,$(LP_STROBE_TOP),$(LP_TOP_SPARES),$(LP_LANE_SPARES),TOP_SDC=constraints/sequim_gc_lp.flow.sdc,TOP_SETTINGS=flow/lp/top.tcl))

.PHONY: strobe-top strobe-g125-top strobe-lp-top strobe-tops strobe-picture
strobe-top: $(STROBE_TOP)/eco
strobe-g125-top: $(G125_STROBE_TOP)/eco
strobe-lp-top: $(LP_STROBE_TOP)/eco
strobe-tops: strobe-top strobe-g125-top strobe-lp-top

# The project's own checks on each mended top, with sign-off's parasitics:
# the line's own set with the mended top, copy and used spares, the mask
# check against the released top, and the bench on the mended copy.
strobe13_checks := $(hold_checks) CHECK_OUT=build/checks/strobe13 \
  CHECK_TOP_ODB=$(STROBE_TOP)/final.odb CHECK_TOP_DEF=$(STROBE_TOP)/final.def CHECK_TOP_NETLIST=$(STROBE_TOP)/final.v \
  CHECK_TOP_SPEF='build/signoff/sequim_gc_strobe/parasitics/{corner}.spef' CHECK_RTL_DIR=$(STROBE_COPY)/rtl \
  CHECK_ANTENNA_GDS=$(STROBE_TOP)/final.gds CHECK_TOP_SPARES_DEF=$(STROBE_TOP)/final.def \
  CHECK_TOP_SPARES_USED=$(STROBE_TOP)/spares_used.csv \
  CHECK_MASKS_NEW=$(STROBE_TOP)/final.gds CHECK_MASKS_OLD=$(HOLD_BUILD)/final.gds

strobe_g125_checks := $(g125_checks) CHECK_OUT=build/checks/g125_strobe CHECK_TOP_BUILD=$(G125_STROBE_TOP) \
  CHECK_TOP_SPEF='build/signoff/sequim_gc_g125_strobe/parasitics/{corner}.spef' CHECK_RTL_DIR=$(G125_STROBE_COPY)/rtl \
  CHECK_ANTENNA_GDS=$(G125_STROBE_TOP)/final.gds CHECK_TOP_SPARES_DEF=$(G125_STROBE_TOP)/final.def \
  CHECK_TOP_SPARES_USED=$(G125_STROBE_TOP)/spares_used.csv \
  DROPIN_NEW_TOP_LEF=$(G125_STROBE_TOP)/sequim_gc.lef DROPIN_NEW_TOP_DEF=$(G125_STROBE_TOP)/final.def \
  CHECK_MASKS_NEW=$(G125_STROBE_TOP)/final.gds CHECK_MASKS_OLD=$(G125_TOP_SPARES)/final.gds \
  LOCKSTEP_DUT_RTL=$(G125_STROBE_COPY)/rtl LOCKSTEP_REF_RTL=$(STROBE_COPY)/rtl LOCKSTEP_OUT=build/lockstep/g125_strobe

strobe_lp_checks := $(lp_checks) CHECK_OUT=build/checks/lp_strobe CHECK_TOP_BUILD=$(LP_STROBE_TOP) \
  CHECK_TOP_SPEF='build/signoff/sequim_gc_lp_strobe/parasitics/{corner}.spef' CHECK_RTL_DIR=$(LP_STROBE_COPY)/rtl \
  CHECK_ANTENNA_GDS=$(LP_STROBE_TOP)/final.gds CHECK_TOP_SPARES_DEF=$(LP_STROBE_TOP)/final.def \
  CHECK_TOP_SPARES_USED=$(LP_STROBE_TOP)/spares_used.csv \
  DROPIN_NEW_TOP_LEF=$(LP_STROBE_TOP)/sequim_gc.lef DROPIN_NEW_TOP_DEF=$(LP_STROBE_TOP)/final.def \
  CHECK_MASKS_NEW=$(LP_STROBE_TOP)/final.gds CHECK_MASKS_OLD=$(LP_TOP_SPARES)/final.gds \
  LOCKSTEP_DUT_RTL=$(LP_STROBE_COPY)/rtl LOCKSTEP_REF_RTL=$(STROBE_COPY)/rtl LOCKSTEP_OUT=build/lockstep/lp_strobe

.PHONY: strobe13-checks strobe-g125-checks strobe-lp-checks strobe-checks
strobe13-checks: $(STROBE_TOP)/eco $(SPARE_LANE)/reports/compare.rpt $(SPARE_LANE)/reports/views.rpt \
  $(SPARE_LANE)/reports/route_check.rpt
	$(MAKE) --no-print-directory -k checks check-spares check-masks bench-strobe13 $(strobe13_checks)

strobe-g125-checks: $(G125_STROBE_TOP)/eco $(G125_LANE_SPARES)/reports/compare.rpt \
  $(G125_LANE_SPARES)/reports/route_check.rpt $(SPARE_TOP)/sequim_gc.lef
	$(MAKE) --no-print-directory -k checks check-spares check-dropin check-masks lockstep bench-g125-strobe \
	  $(strobe_g125_checks)

strobe-lp-checks: $(LP_STROBE_TOP)/eco $(LP_LANE_SPARES)/reports/compare.rpt \
  $(LP_LANE_SPARES)/reports/route_check.rpt $(SPARE_TOP)/sequim_gc.lef
	$(MAKE) --no-print-directory -k checks check-spares check-dropin check-masks lockstep bench-lp-strobe \
	  $(strobe_lp_checks)

strobe-checks: strobe13-checks strobe-g125-checks strobe-lp-checks

# pictures of the low-power top's ECO, for the documents
strobe-picture: $(LP_STROBE_TOP)/strobe.png
	mkdir -p doc/images
	convert $(LP_STROBE_TOP)/strobe.png -resize 900x -colors 64 doc/images/sequim_gc_lp_strobe.png
	convert $(LP_STROBE_TOP)/strobe_detail.png -resize 900x -colors 64 doc/images/sequim_gc_lp_strobe_detail.png
