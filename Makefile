SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/lane.mk
include flow/top.mk
include scripts/checks.mk
include flow/eco.mk
include flow/spares.mk
include flow/hold.mk
include flow/g125.mk
include flow/lp.mk
include flow/strobe.mk
-include tests/lockstep/lockstep.mk
-include bench/bench.mk
-include scripts/dropin.mk

.PHONY: help model trial signoff-lane signoff-top

help:
	@echo "make synth-lane | place-lane | abstract-lane | picture-lane    lane through placement"
	@echo "make synth-top | place-top | picture-top                       top through placement"
	@echo "make eq-lane | eq-top                                          equivalence of the synthesized netlists"
	@echo "make model                                                     model checking of the swap protocol"
	@echo "make trial                                                     both levels through placement"

# model checking, outside CI
model:
	$(MAKE) -C model/murphi

# both levels through placement
trial: place-lane abstract-lane picture-lane place-top picture-top

# pictures for the documents, made from the flows' own pictures
.PHONY: pictures
# (the routed top is release 1.1's, which the ECO left placed as 1.0's)
pictures: $(LANE_BUILD)/placed.png $(LANE_BUILD)/routed.png $(TOP_BUILD)/placed.png $(ECO_BUILD)/final.png \
  $(SPARE_LANE)/spares.png $(SPARE_TOP)/spares.png $(HOLD_BUILD)/hold.png
	mkdir -p doc/images
	cp $(LANE_BUILD)/placed.png doc/images/gc_lane_placed.png
	cp $(LANE_BUILD)/routed.png doc/images/gc_lane_routed.png
	cp $(TOP_BUILD)/placed.png doc/images/sequim_gc_placed.png
	cp $(ECO_BUILD)/final.png doc/images/sequim_gc_routed.png
	convert $(ECO_BUILD)/final.png -resize 400x -colors 64 doc/images/sequim_gc_small.png
	convert $(SPARE_LANE)/spares.png -colors 64 doc/images/gc_lane_spares.png
	convert $(SPARE_TOP)/spares.png -colors 64 doc/images/sequim_gc_spares.png
	convert $(HOLD_BUILD)/hold.png -colors 64 doc/images/sequim_gc_hold.png
	convert $(HOLD_BUILD)/hold_north.png -resize 1200x -colors 64 doc/images/sequim_gc_hold_north.png

# placed lane netlist, for the equivalence check in CI
$(LANE_BUILD)/placed.v: flow/lane/placed_netlist.tcl $(LANE_BUILD)/7_detail_place.odb
	$(PNR) -no_init $< > $(LANE_BUILD)/logs/placed_netlist.log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/logs/placed_netlist.log; exit 1; }

# The test command of CI; every step runs, and the count of failed steps
# decides. Steps of earlier releases that their own sign-off covers are left
# out to keep CI within 20 minutes: the coverage and mutant runs of release
# 1.0, its lane's separate global placement, the grade's placed levels and
# early checks, and the function of the tops of releases 1.3 to 1.5, which
# releases 1.3.1 to 1.5.1 replace.
CI_STEPS := \
  "lane function:signoff run signoff/gc_lane.toml --only lock,design,bench -j 8 --out build/signoff/ci_gc_lane" \
  "top function:signoff run signoff/sequim_gc.toml --only lock,design,bench -j 8 --out build/signoff/ci_sequim_gc" \
  "release 1.1 top function:$(MAKE) --no-print-directory eco-copy && signoff run signoff/sequim_gc_eco.toml --only lock,design,bench -j 8 --out build/signoff/ci_sequim_gc_eco" \
  "release 1.2 lane configuration:signoff run signoff/gc_lane_spares.toml --only lock,design --out build/signoff/ci_gc_lane_spares" \
  "release 1.2 top configuration:$(MAKE) --no-print-directory eco-copy && signoff run signoff/sequim_gc_spares.toml --only lock,design --out build/signoff/ci_sequim_gc_spares" \
  "release 1.3.1 top function:$(MAKE) --no-print-directory strobe-copy && signoff run signoff/sequim_gc_strobe.toml --only lock,design,bench -j 8 --out build/signoff/ci_sequim_gc_strobe" \
  "lane and top placed:$(MAKE) --no-print-directory place-lane abstract-lane place-top" \
  "placed lane equivalence:$(MAKE) --no-print-directory eq-lane-placed" \
  "lane early checks:signoff run signoff/gc_lane.toml --early build/gc_lane/placed.def --out build/signoff/ci_gc_lane_early" \
  "top early checks:signoff run signoff/sequim_gc.toml --early build/sequim_gc/placed.def --out build/signoff/ci_sequim_gc_early" \
  "floorplan and scan targets:$(MAKE) --no-print-directory check-floorplan CHECK_DATA=placed" \
  "release 1.4 lane function:$(MAKE) --no-print-directory g125-copy && signoff run signoff/gc_lane_g125.toml --only lock,design,bench -j 8 --out build/signoff/ci_gc_lane_g125" \
  "release 1.4.1 top function:$(MAKE) --no-print-directory strobe-copy && signoff run signoff/sequim_gc_g125_strobe.toml --only lock,design,bench -j 8 --out build/signoff/ci_sequim_gc_g125_strobe" \
  "release 1.5 lane function:$(MAKE) --no-print-directory lp-copy && signoff run signoff/gc_lane_lp.toml --only lock,design,bench -j 8 --out build/signoff/ci_gc_lane_lp" \
  "release 1.5.1 top function:$(MAKE) --no-print-directory strobe-copy && signoff run signoff/sequim_gc_lp_strobe.toml --only lock,design,bench -j 8 --out build/signoff/ci_sequim_gc_lp_strobe" \
  "release 1.5 lane and top placed:$(MAKE) --no-print-directory lp-lane && $(MAKE) --no-print-directory lp-top-place" \
  "release 1.5 lane early checks:signoff run signoff/gc_lane_lp.toml --early build/gc_lane_lp/placed.def --out build/signoff/ci_gc_lane_lp_early" \
  "release 1.5 top early checks:signoff run signoff/sequim_gc_lp.toml --early build/sequim_gc_lp/placed.def --out build/signoff/ci_sequim_gc_lp_early"

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  name=$${step%%:*}; command=$${step#*:}; \
	  echo "== $$name: $$command"; \
	  if eval "$$command"; then passed=$$((passed + 1)); echo "== $$name: passed"; \
	  else failed=$$((failed + 1)); echo "== $$name: FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# hand-off views of both levels: the spared lane of release 1.2 and the top
# of release 1.3.1
HANDOFF := build/handoff
HANDOFF_TOP_BUILD ?= $(STROBE_TOP)
HANDOFF_LANE_BUILD ?= $(SPARE_LANE)
handoff_corners := slow typ fast
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C

# Each level's parasitics at each corner. A path names the corner as % (slow)
# or, as the checks do, as {corner} (slow_1p08V_125C).
HANDOFF_LANE_SPEF ?= $(HANDOFF_LANE_BUILD)/final_%.spef
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_BUILD)/final_%.spef
handoff_spef = $(subst {corner},$(handoff_corner_$(2)),$(subst %,$(2),$(1)))
handoff_parasitics := $(foreach corner,$(handoff_corners), \
  $(call handoff_spef,$(HANDOFF_LANE_SPEF),$(corner)) $(call handoff_spef,$(HANDOFF_TOP_SPEF),$(corner)))

# The reports are made from the views handed off. The checks name a corner in
# full, so they read the parasitics through links.
handoff_links := $(CHECK_OUT)/handoff/parasitics
handoff_views := CHECK_DATA=final CHECK_LANE_NETLIST=$(HANDOFF)/gc_lane.v CHECK_TOP_NETLIST=$(HANDOFF)/sequim_gc.v \
  CHECK_LANE_SPEF='$(handoff_links)/gc_lane_{corner}.spef' CHECK_TOP_SPEF='$(handoff_links)/sequim_gc_{corner}.spef'
handoff_reports := $(foreach corner,$(handoff_corners),clock_report/$(corner).rpt) lane_budgets/setup.rpt lane_budgets/hold.rpt

$(TOP_BUILD)/sequim_gc_%.lib: flow/top/abstract.tcl $(TOP_BUILD)/final.def $(TOP_BUILD)/final_%.spef $(LANE_BUILD)/gc_lane_%.lib
	TOP_CORNER=$* $(PNR) -no_init $< > $(TOP_BUILD)/logs/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/abstract_$*.log; exit 1; }

$(TOP_BUILD)/sequim_gc.lef: $(TOP_BUILD)/sequim_gc_slow.lib

.PHONY: handoff
handoff: $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP_BUILD)/sequim_gc.lef \
          $(foreach corner,$(handoff_corners),$(HANDOFF_TOP_BUILD)/sequim_gc_$(corner).lib) \
          $(HANDOFF_LANE_BUILD)/final.gds $(HANDOFF_LANE_BUILD)/final.v $(HANDOFF_LANE_BUILD)/gc_lane.lef \
          $(foreach corner,$(handoff_corners),$(HANDOFF_LANE_BUILD)/gc_lane_$(corner).lib) $(handoff_parasitics)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF)/sequim_gc.gds
	cp $(HANDOFF_TOP_BUILD)/sequim_gc.lef $(foreach corner,$(handoff_corners),$(HANDOFF_TOP_BUILD)/sequim_gc_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF)/sequim_gc.v
	cp $(HANDOFF_LANE_BUILD)/final.gds $(HANDOFF)/gc_lane.gds
	cp $(HANDOFF_LANE_BUILD)/gc_lane.lef $(foreach corner,$(handoff_corners),$(HANDOFF_LANE_BUILD)/gc_lane_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_LANE_BUILD)/final.v $(HANDOFF)/gc_lane.v
	@# each mode's constraints with the budget references named, so that they read without the sign-off helper
	mkdir -p $(CHECK_OUT)
	set -e; $(foreach level,gc_lane sequim_gc,$(foreach mode,func shift, \
	  HANDOFF_LEVEL=$(level) HANDOFF_MODE=$(mode) HANDOFF_OUT=$(HANDOFF)/$(level).$(mode).sdc \
	  HANDOFF_BUILD=$(if $(filter sequim_gc,$(level)),$(HANDOFF_TOP_BUILD),$(HANDOFF_LANE_BUILD)) \
	    $(PNR) -no_init scripts/handoff_sdc.tcl > $(CHECK_OUT)/handoff_sdc_$(level)_$(mode).log 2>&1 \
	    || { tail -n 20 $(CHECK_OUT)/handoff_sdc_$(level)_$(mode).log; exit 1; };))
	set -e; $(foreach corner,$(handoff_corners), \
	  cp $(call handoff_spef,$(HANDOFF_LANE_SPEF),$(corner)) $(HANDOFF)/gc_lane_$(corner).spef; \
	  cp $(call handoff_spef,$(HANDOFF_TOP_SPEF),$(corner)) $(HANDOFF)/sequim_gc_$(corner).spef;)

	rm -rf $(handoff_links)
	mkdir -p $(handoff_links)
	set -e; $(foreach corner,$(handoff_corners),$(foreach level,gc_lane sequim_gc, \
	  ln -s $(abspath $(HANDOFF))/$(level)_$(corner).spef $(handoff_links)/$(level)_$(handoff_corner_$(corner)).spef;))
	@# the reports are deliverables whether or not their targets are met; make checks judges them
	-$(MAKE) --no-print-directory check-clock-report $(handoff_views)
	-$(MAKE) --no-print-directory check-lane-budgets $(handoff_views)
	for report in $(handoff_reports); do \
	  [ -s $(CHECK_OUT)/$$report ] || { echo "no $(CHECK_OUT)/$$report: a corner was not measured"; exit 1; }; \
	done
	cp $(CHECK_OUT)/clock_report/clock_report.txt $(HANDOFF)/clock_report.txt
	cp $(CHECK_OUT)/lane_budgets/lane_budgets.txt $(HANDOFF)/lane_budgets.txt

	$(MAKE) --no-print-directory check-handoff CHECK_HANDOFF=$(HANDOFF)
	ls -l $(HANDOFF)

# sign-off from a clean checkout (SIGNOFF_ARGS=--record writes the figures
# into runs/signoff.csv)
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-lane
signoff-lane: final-lane
	signoff run signoff/gc_lane.toml -j 8 $(SIGNOFF_ARGS)

# Releases 1.3.1, 1.4.1 and 1.5.1: every level is built through its
# releases (the lane of 1.0 and its spares, the top of 1.0, its 1.1 ECO, its
# spares and the 1.3 ECO), the 125 MHz grade and the low-power
# implementation of both levels, and the range strobe ECO on the tops of
# releases 1.3, 1.4 and 1.5; the spared lane, both grade levels and both
# low-power levels, with the three mended tops, are signed off, one at a
# time, and the project's own checks run on them. Earlier releases keep
# their own sign-offs (make signoff-lane, signoff-top, signoff-eco,
# signoff-spares, signoff-hold, signoff-g125, signoff-lp).
SIGNOFF_JOBS ?= 8
.PHONY: signoff-eco signoff-spares signoff-hold signoff-g125
signoff: final-lane
	$(MAKE) --no-print-directory spares-lane
	$(MAKE) --no-print-directory final-top gds-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory spares-top $(SPARE_TOP)/sequim_gc.lef
	$(MAKE) --no-print-directory hold-top
	$(MAKE) --no-print-directory g125-top
	$(MAKE) --no-print-directory lp-top
	$(MAKE) --no-print-directory strobe-synth
	$(MAKE) --no-print-directory strobe-tops
	signoff run signoff/gc_lane_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/sequim_gc_strobe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/gc_lane_g125.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/sequim_gc_g125_strobe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/gc_lane_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/sequim_gc_lp_strobe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	@# every release's own checks run, whichever fails; the status counts them all
	status=0; for checks in strobe13-checks strobe-g125-checks strobe-lp-checks; do \
	  $(MAKE) --no-print-directory -k $$checks || status=1; done; exit $$status

# the low-power implementation alone, on builds of its releases already made
.PHONY: signoff-lp
signoff-lp: lp-top $(SPARE_TOP)/sequim_gc.lef
	signoff run signoff/gc_lane_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/sequim_gc_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -k lp-checks

# the grade alone, on builds of its releases already made
signoff-g125: g125-top $(SPARE_TOP)/sequim_gc.lef
	signoff run signoff/gc_lane_g125.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/sequim_gc_g125.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -k g125-checks

signoff-hold: final-lane
	$(MAKE) --no-print-directory spares-lane
	$(MAKE) --no-print-directory final-top gds-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory spares-top
	$(MAKE) --no-print-directory hold-top
	signoff run signoff/gc_lane_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/sequim_gc_hold.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -k hold-checks

signoff-spares: final-lane
	$(MAKE) --no-print-directory spares-lane
	$(MAKE) --no-print-directory final-top gds-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory spares-top
	signoff run signoff/gc_lane_spares.toml -j 8 $(SIGNOFF_ARGS)
	signoff run signoff/sequim_gc_spares.toml -j 8 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -k spare-checks

signoff-eco: final-lane
	$(MAKE) --no-print-directory final-top gds-top
	$(MAKE) --no-print-directory eco-top
	signoff run signoff/sequim_gc_eco.toml -j 8 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -k eco-checks

# The top's DRC with the kit's extra rules, which the top's configuration and
# a release of over 10,000 cells leave out. The variant configuration is made
# from the top's in build/ and differs in those two lines alone; it runs the
# sign-off command's drc check only, on the routed top and lane in build/.
# EXTRA_DRC_CONFIG=sequim_gc or sequim_gc_eco runs it on the release 1.0 or 1.1
# top.
EXTRA_DRC_CONFIG ?= sequim_gc_spares
.PHONY: drc-extra-top
drc-extra-top:
	mkdir -p build
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = [0-9]*$$/patience = 16/' \
	  signoff/$(EXTRA_DRC_CONFIG).toml > build/$(EXTRA_DRC_CONFIG)_extra.toml
	[ "$$(diff signoff/$(EXTRA_DRC_CONFIG).toml build/$(EXTRA_DRC_CONFIG)_extra.toml | grep -c '^>')" -eq 2 ] \
	  || { echo "drc-extra-top: the variant configuration does not differ in exactly two lines"; exit 1; }
	signoff run build/$(EXTRA_DRC_CONFIG)_extra.toml --only drc -j 4 --out build/signoff/$(EXTRA_DRC_CONFIG)_extra
