SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/lane.mk
include flow/top.mk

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
pictures: $(LANE_BUILD)/placed.png $(TOP_BUILD)/placed.png
	mkdir -p doc/images
	cp $(LANE_BUILD)/placed.png doc/images/gc_lane_placed.png
	cp $(TOP_BUILD)/placed.png doc/images/sequim_gc_placed.png
	convert $(TOP_BUILD)/placed.png -resize 400x -colors 64 doc/images/sequim_gc_small.png

# placed lane netlist, for the equivalence check in CI
$(LANE_BUILD)/placed.v: flow/lane/placed_netlist.tcl $(LANE_BUILD)/7_detail_place.odb
	$(PNR) -no_init $< > $(LANE_BUILD)/logs/placed_netlist.log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/logs/placed_netlist.log; exit 1; }
