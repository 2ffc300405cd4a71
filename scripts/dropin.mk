# Release 1.4 must drop into the chip in place of release 1.3: each level's
# abstract and the top's block and macro placements are compared with
# release 1.2's. The views are read where they lie and never made here
# (make build/sequim_gc_spares/sequim_gc.lef writes release 1.2's top
# abstract).
DROPIN_OLD_LANE_LEF ?= build/gc_lane_spares/gc_lane.lef
DROPIN_NEW_LANE_LEF ?= build/gc_lane_g125_spares/gc_lane.lef
DROPIN_OLD_TOP_LEF ?= build/sequim_gc_spares/sequim_gc.lef
DROPIN_NEW_TOP_LEF ?= build/sequim_gc_g125_spares/sequim_gc.lef
DROPIN_OLD_TOP_DEF ?= build/sequim_gc_spares/final.def
DROPIN_NEW_TOP_DEF ?= build/sequim_gc_g125_spares/final.def

.PHONY: check-dropin check-selftest-dropin

check-dropin:
	@mkdir -p $(CHECK_OUT)/dropin
	@python3 scripts/dropin_check.py --report $(CHECK_OUT)/dropin/dropin.rpt \
	  --old-lane-lef $(DROPIN_OLD_LANE_LEF) --new-lane-lef $(DROPIN_NEW_LANE_LEF) \
	  --old-top-lef $(DROPIN_OLD_TOP_LEF) --new-top-lef $(DROPIN_NEW_TOP_LEF) \
	  --old-top-def $(DROPIN_OLD_TOP_DEF) --new-top-def $(DROPIN_NEW_TOP_DEF); \
	  status=$$?; echo "report $(CHECK_OUT)/dropin/dropin.rpt"; exit $$status

# Release 1.3's views stand in for the new side. They must pass, and fail
# with one fault planted in them.
dropin_case_out := $(case_out)/dropin
dropin_release13 := DROPIN_NEW_LANE_LEF=build/gc_lane_spares/gc_lane.lef \
  DROPIN_NEW_TOP_LEF=build/sequim_gc_hold/sequim_gc.lef DROPIN_NEW_TOP_DEF=build/sequim_gc_hold/final.def

check-selftest-dropin:
	@rm -rf $(dropin_case_out) && mkdir -p $(dropin_case_out)
	@{ python3 tests/cases/dropin/dropin_faults.py build/gc_lane_spares/gc_lane.lef $(dropin_case_out)/moved_pin.lef \
	    --move-pin 'desc_data[0]' 0 0.42 \
	  && python3 tests/cases/dropin/dropin_faults.py build/sequim_gc_hold/final.def $(dropin_case_out)/moved_sram.def \
	    --move-component u_stage_lba.u_macro 0 420 \
	  && python3 tests/cases/dropin/dropin_faults.py build/sequim_gc_hold/sequim_gc.lef $(dropin_case_out)/broken_shape.lef \
	    --break-pin move_valid \
	  && python3 tests/cases/dropin/dropin_faults.py build/gc_lane_spares/gc_lane.lef $(dropin_case_out)/no_pins.lef \
	    --drop-pins; } > $(dropin_case_out)/make_cases.log 2>&1 || { tail -n 20 $(dropin_case_out)/make_cases.log; exit 1; }
	@echo "== dropin_release13"
	@$(MAKE) --no-print-directory check-dropin $(dropin_release13) CHECK_OUT=$(dropin_case_out) \
	  > $(dropin_case_out)/dropin_release13.log 2>&1 \
	  || { tail -n 20 $(dropin_case_out)/dropin_release13.log; echo "FAIL  dropin_release13: release 1.3's views did not pass"; exit 1; }
	@echo "      passed"
	$(call expect_failure,dropin_moved_pin,check-dropin $(dropin_release13) \
	  DROPIN_NEW_LANE_LEF=$(dropin_case_out)/moved_pin.lef,'FAIL  lane pin desc_data\[0\]: shapes differ')
	$(call expect_failure,dropin_moved_sram,check-dropin $(dropin_release13) \
	  DROPIN_NEW_TOP_DEF=$(dropin_case_out)/moved_sram.def,'FAIL  top placement u_stage_lba.u_macro: RM_\S+ at 1098.79 831.6 E old')
	$(call expect_failure,dropin_broken_shape,check-dropin $(dropin_release13) \
	  DROPIN_NEW_TOP_LEF=$(dropin_case_out)/broken_shape.lef,'FAIL  top LEF new: .* not parsed: pin move_valid: RECT with 3 values')
	$(call expect_failure,dropin_no_pins,check-dropin $(dropin_release13) \
	  DROPIN_NEW_LANE_LEF=$(dropin_case_out)/no_pins.lef,'FAIL  lane LEF new: no pin')
	$(call expect_failure,dropin_missing,check-dropin $(dropin_release13) \
	  DROPIN_NEW_TOP_DEF=$(dropin_case_out)/none.def,'FAIL  top DEF new: no file')
	@echo "check-selftest-dropin: the drop-in check failed on each bad input"
