SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/lane.mk
include flow/top.mk
include scripts/checks.mk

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
pictures: $(LANE_BUILD)/placed.png $(LANE_BUILD)/routed.png $(TOP_BUILD)/placed.png $(TOP_BUILD)/final.png
	mkdir -p doc/images
	cp $(LANE_BUILD)/placed.png doc/images/gc_lane_placed.png
	cp $(LANE_BUILD)/routed.png doc/images/gc_lane_routed.png
	cp $(TOP_BUILD)/placed.png doc/images/sequim_gc_placed.png
	cp $(TOP_BUILD)/final.png doc/images/sequim_gc_routed.png
	convert $(TOP_BUILD)/final.png -resize 400x -colors 64 doc/images/sequim_gc_small.png

# placed lane netlist, for the equivalence check in CI
$(LANE_BUILD)/placed.v: flow/lane/placed_netlist.tcl $(LANE_BUILD)/7_detail_place.odb
	$(PNR) -no_init $< > $(LANE_BUILD)/logs/placed_netlist.log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/logs/placed_netlist.log; exit 1; }

# the test command of CI; every step runs, and the count of failed steps decides
CI_STEPS := \
  "lane function:signoff run signoff/gc_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_gc_lane" \
  "top function:signoff run signoff/sequim_gc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_sequim_gc" \
  "lane through global placement:$(MAKE) --no-print-directory gpl-lane" \
  "lane and top placed:$(MAKE) --no-print-directory place-lane abstract-lane place-top" \
  "placed lane equivalence:$(MAKE) --no-print-directory eq-lane-placed" \
  "lane early checks:signoff run signoff/gc_lane.toml --early build/gc_lane/placed.def --out build/signoff/ci_gc_lane_early" \
  "top early checks:signoff run signoff/sequim_gc.toml --early build/sequim_gc/placed.def --out build/signoff/ci_sequim_gc_early" \
  "floorplan and scan targets:$(MAKE) --no-print-directory check-floorplan CHECK_DATA=placed"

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

# hand-off views of both levels
HANDOFF := build/handoff
handoff_corners := slow typ fast

$(TOP_BUILD)/sequim_gc_%.lib: flow/top/abstract.tcl $(TOP_BUILD)/final.def $(LANE_BUILD)/gc_lane_%.lib
	TOP_CORNER=$* $(PNR) -no_init $< > $(TOP_BUILD)/logs/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/abstract_$*.log; exit 1; }

$(TOP_BUILD)/sequim_gc.lef: $(TOP_BUILD)/sequim_gc_slow.lib

.PHONY: handoff
handoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/sequim_gc.lef $(foreach corner,$(handoff_corners),$(TOP_BUILD)/sequim_gc_$(corner).lib) \
          $(LANE_BUILD)/final.gds abstract-lane
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/sequim_gc.gds
	cp $(TOP_BUILD)/sequim_gc.lef $(TOP_BUILD)/sequim_gc_*.lib $(HANDOFF)/
	cp $(TOP_BUILD)/final.v $(HANDOFF)/sequim_gc.v
	cp $(LANE_BUILD)/final.gds $(HANDOFF)/gc_lane.gds
	cp $(LANE_BUILD)/gc_lane.lef $(LANE_BUILD)/gc_lane_*.lib $(HANDOFF)/
	cp $(LANE_BUILD)/final.v $(HANDOFF)/gc_lane.v
	cp constraints/*.sdc $(HANDOFF)/
	for corner in $(handoff_corners); do \
	  for level in gc_lane sequim_gc; do \
	    spef=$$(ls build/signoff/$$level/parasitics/*$$corner*.spef 2>/dev/null | head -n 1); \
	    [ -n "$$spef" ] || { echo "no $$corner parasitics of $$level: run its sign-off first"; exit 1; }; \
	    cp $$spef $(HANDOFF)/$${level}_$$corner.spef; \
	  done; \
	done
	@# the report is a deliverable whether or not its targets are met; make checks judges them
	-$(MAKE) --no-print-directory check-clock-report
	cp build/checks/clock_report/clock_report.txt $(HANDOFF)/clock_report.txt
	ls -l $(HANDOFF)

# sign-off of both levels from a clean checkout: the lane to GDS and its
# sign-off, then the top, then the project's own checks on the routed design
.PHONY: signoff signoff-lane
signoff-lane: $(LANE_BUILD)/final.gds abstract-lane
	signoff run signoff/gc_lane.toml -j 8

signoff: signoff-lane
	$(MAKE) --no-print-directory final-top gds-top
	signoff run signoff/sequim_gc.toml -j 8
	$(MAKE) --no-print-directory -k checks
