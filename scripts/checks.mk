CHECK_OUT := build/checks
CHECK_DATA ?= final
CHECK_TIMEOUT ?= 900
export CHECK_TIMEOUT

# builds and constraints of each level, constraints/NAME.MODE.sdc
CHECK_LANE_BUILD ?= build/gc_lane
CHECK_TOP_BUILD ?= build/sequim_gc
CHECK_LANE_CONSTRAINTS ?= gc_lane
CHECK_TOP_CONSTRAINTS ?= sequim_gc
# the lane's Liberty views that the top's placed views and hand-off
# constraints are timed with
CHECK_LANE_VIEWS ?= build/gc_lane
export CHECK_LANE_CONSTRAINTS CHECK_TOP_CONSTRAINTS CHECK_LANE_VIEWS

# placed data stands in for the final views until the levels are routed
ifeq ($(CHECK_DATA),placed)
CHECK_LANE_ODB ?= $(CHECK_LANE_BUILD)/7_detail_place.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_BUILD)/7_detail_place.odb
CHECK_LANE_DEF ?= $(CHECK_LANE_BUILD)/placed.def
CHECK_TOP_DEF ?= $(CHECK_TOP_BUILD)/placed.def
CHECK_LANE_NETLIST ?= $(CHECK_OUT)/placed/gc_lane.v
CHECK_TOP_NETLIST ?= $(CHECK_OUT)/placed/sequim_gc.v
CHECK_LANE_SPEF ?= $(CHECK_OUT)/placed/gc_lane.spef
CHECK_TOP_SPEF ?= $(CHECK_OUT)/placed/sequim_gc.spef
endif
CHECK_LANE_ODB ?= $(CHECK_LANE_BUILD)/final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_BUILD)/final.odb
CHECK_LANE_DEF ?= $(CHECK_LANE_BUILD)/final.def
CHECK_TOP_DEF ?= $(CHECK_TOP_BUILD)/final.def
CHECK_LANE_NETLIST ?= $(CHECK_LANE_BUILD)/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_BUILD)/final.v
CHECK_LANE_SPEF ?= build/signoff/gc_lane/parasitics/{corner}.spef
CHECK_TOP_SPEF ?= build/signoff/sequim_gc/parasitics/{corner}.spef
CHECK_RTL_DIR ?= rtl
CHECK_HANDOFF ?= build/handoff
# the ECO's list of used spares in the build of the top handed off, which
# names the spare flops that are clocked
CHECK_HANDOFF_USED ?= $(firstword $(wildcard $(HANDOFF_TOP_BUILD)/spares_used.csv $(HANDOFF_TOP_BUILD)/eco_spares.csv))
CHECK_ANTENNA_GDS ?= build/sequim_gc_spares/final.gds
CHECK_ANTENNA_TOP ?= sequim_gc

# limits
CHECK_UTILIZATION ?= 56
CHECK_TOLERANCE ?= 2
CHECK_LANE_GROWTH ?= 1.04
# growth still to come after the top's placement: 1.12 in all, 1.07 of it by placement repair
CHECK_TOP_GROWTH ?= 1.04
CHECK_INSERTION_LIMIT ?= 5.1
CHECK_SKEW_LIMIT ?= 0.6
CHECK_HOLD_LIMIT ?= 10
CHECK_HOLD_PATTERN ?= hold*
# the lengths of each level's two chains that the chip's scan test takes;
# empty takes the traced lengths as they are
CHECK_LANE_CHAINS ?=
CHECK_TOP_CHAINS ?=

# spare cells of release 1.2
CHECK_LANE_SPARES_DEF ?= build/gc_lane_spares/final.def
CHECK_TOP_SPARES_DEF ?= build/sequim_gc_spares/final.def
CHECK_LANE_SPARES_ODB ?= build/gc_lane_spares/final.odb
CHECK_LANE_SPARES_PLAN ?= flow/spares/gc_lane.plan.csv
CHECK_TOP_SPARES_PLAN ?= flow/spares/sequim_gc.plan.csv
CHECK_SPARES_MIX ?= flow/spares/cluster.csv
CHECK_SPARES_LANE_LEF ?= build/gc_lane_spares/gc_lane.lef
CHECK_SPARES_DISTANCE ?= 200
CHECK_SPARES_FANOUT ?= 8
CHECK_SPARES_HALO ?= 10
# the spares that a metal-only ECO has used (column spare), none in release 1.2
CHECK_TOP_SPARES_USED ?=

flat_inputs = CHECK_DATA=$(CHECK_DATA) CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
  CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_LANE_SPEF='$(CHECK_LANE_SPEF)' CHECK_TOP_SPEF='$(CHECK_TOP_SPEF)'

.PHONY: checks check-floorplan check-floorplan-lane check-floorplan-top check-flat-timing \
  check-clock-report check-lane-budgets check-hold-area check-scan-shift check-scan-shift-lane check-scan-shift-top \
  check-x-reset check-handoff check-placed-views check-selftest check-spares check-spares-lane check-spares-top \
  check-spares-fault check-selftest-spares check-masks check-selftest-masks

checks: check-floorplan check-flat-timing check-clock-report check-lane-budgets check-hold-area check-scan-shift \
  check-x-reset

# floorplan and scan targets, one level at a time
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane check-floorplan-top: check-floorplan-%:
	@mkdir -p $(CHECK_OUT)/floorplan
	@CHECK_LEVEL=$* CHECK_DATA=$(CHECK_DATA) CHECK_REPORT=$(CHECK_OUT)/floorplan/$*.rpt \
	  CHECK_ODB=$(if $(filter lane,$*),$(CHECK_LANE_ODB),$(CHECK_TOP_ODB)) \
	  CHECK_DEF=$(if $(filter lane,$*),$(CHECK_LANE_DEF),$(CHECK_TOP_DEF)) \
	  CHECK_GROWTH=$(if $(filter lane,$*),$(CHECK_LANE_GROWTH),$(CHECK_TOP_GROWTH)) \
	  CHECK_UTILIZATION=$(CHECK_UTILIZATION) CHECK_TOLERANCE=$(CHECK_TOLERANCE) CHECK_SPARES_USED=$(CHECK_TOP_SPARES_USED) \
	  timeout $(CHECK_TIMEOUT) $(PNR) -no_init scripts/floorplan_check.tcl > $(CHECK_OUT)/floorplan/$*.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|      |Error)|floorplan check' $(CHECK_OUT)/floorplan/$*.log; \
	  [ $$status -eq 0 ] || { echo "check-floorplan-$*: failed (exit $$status, log $(CHECK_OUT)/floorplan/$*.log)"; exit 1; }

# flat timing of both levels in every mode and corner
check-flat-timing:
	@PNR="$(PNR)" CHECK_OUT=$(CHECK_OUT) $(flat_inputs) scripts/flat_timing.sh

# flat clock report, the hand-off copy in build/checks/clock_report/clock_report.txt
check-clock-report:
	@PNR="$(PNR)" CHECK_OUT=$(CHECK_OUT) $(flat_inputs) \
	  CHECK_INSERTION_LIMIT=$(CHECK_INSERTION_LIMIT) CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) scripts/clock_report.sh

# slack and outside share at the pins of each lane, the table in build/checks/lane_budgets/lane_budgets.txt
check-lane-budgets:
	@PNR="$(PNR)" CHECK_OUT=$(CHECK_OUT) $(flat_inputs) scripts/lane_budgets.sh

# the hand-off views opened as chip integration opens them
check-handoff:
	@PNR="$(PNR)" CHECK_OUT=$(CHECK_OUT) CHECK_HANDOFF=$(CHECK_HANDOFF) CHECK_HANDOFF_USED=$(CHECK_HANDOFF_USED) \
	  scripts/handoff_check.sh

# antennas across the lane boundary in the top's GDS, by the kit's deck with
# no diode counted; about 20 minutes, so not part of make checks
.PHONY: check-antenna-strict
check-antenna-strict:
	@CHECK_OUT=$(CHECK_OUT) CHECK_GDS=$(CHECK_ANTENNA_GDS) CHECK_TOPCELL=$(CHECK_ANTENNA_TOP) scripts/antenna_strict.sh

# global density of the hand-off GDS by the kit's density deck: figures for
# integration, not a check of the limits, and not part of make checks
.PHONY: density-report
density-report:
	@CHECK_OUT=$(CHECK_OUT) CHECK_HANDOFF=$(CHECK_HANDOFF) scripts/density_report.sh

# Every layer of the top's GDS against the release before, flattened. Only
# Metal1 to Metal4 and Via1 to Via3 may differ in a metal-only ECO. Not part of
# make checks, which judge one release at a time.
CHECK_MASKS_NEW ?= build/sequim_gc_hold/final.gds
CHECK_MASKS_OLD ?= build/sequim_gc_spares/final.gds
CHECK_MASKS_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CHECK_MASKS_THREADS ?= 4
CHECK_MASKS_TIMEOUT ?= 1800

check-masks:
	@mkdir -p $(CHECK_OUT)/masks
	@timeout $(CHECK_MASKS_TIMEOUT) klayout -b -r scripts/mask_check.py -rd new=$(CHECK_MASKS_NEW) -rd old=$(CHECK_MASKS_OLD) \
	  -rd layer_properties=$(CHECK_MASKS_LAYERS) -rd threads=$(CHECK_MASKS_THREADS) > $(CHECK_OUT)/masks/masks.txt 2>&1; \
	  status=$$?; \
	  cat $(CHECK_OUT)/masks/masks.txt; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(CHECK_OUT)/masks/masks.txt | grep -q '^mask check: PASS'; then \
	    echo "check-masks: failed (exit $$status, report $(CHECK_OUT)/masks/masks.txt)"; exit 1; fi

# hold repair against cell area at both levels
check-hold-area:
	@mkdir -p $(CHECK_OUT)/hold_area
	@status=0; \
	for level in gc_lane sequim_gc; do \
	  odb=$$([ $$level = gc_lane ] && echo $(CHECK_LANE_ODB) || echo $(CHECK_TOP_ODB)); \
	  CHECK_LEVEL=$$level CHECK_ODB=$$odb CHECK_DATA=$(CHECK_DATA) CHECK_HOLD_LIMIT=$(CHECK_HOLD_LIMIT) \
	    CHECK_HOLD_PATTERN='$(CHECK_HOLD_PATTERN)' timeout $(CHECK_TIMEOUT) $(PNR) -no_init scripts/hold_area.tcl \
	    > $(CHECK_OUT)/hold_area/$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error)' $(CHECK_OUT)/hold_area/$$level.log || echo "$$level: no result (log $(CHECK_OUT)/hold_area/$$level.log)"; \
	done; \
	[ $$status -eq 0 ] || { echo "check-hold-area: failed"; exit 1; }

# scan shift through every chain of the stitched netlists
check-scan-shift: check-scan-shift-lane check-scan-shift-top

check-scan-shift-lane check-scan-shift-top: check-scan-shift-%:
	@CHECK_OUT=$(CHECK_OUT) CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CHECK_LANE_CHAINS="$(CHECK_LANE_CHAINS)" CHECK_TOP_CHAINS="$(CHECK_TOP_CHAINS)" \
	  CHECK_TOP_SPARES_USED=$(CHECK_TOP_SPARES_USED) scripts/scan_shift.sh $*

# spare clusters of each level against their plan, on the placed layout
check-spares: check-spares-lane check-spares-top

spare_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) \
  $(if $(filter top,$(1)),$(CHECK_SPARES_LANE_LEF))

check-spares-lane check-spares-top: check-spares-%:
	@mkdir -p $(CHECK_OUT)/spares
	@python3 scripts/spare_check.py --def $(if $(filter lane,$*),$(CHECK_LANE_SPARES_DEF),$(CHECK_TOP_SPARES_DEF)) \
	  --plan $(if $(filter lane,$*),$(CHECK_LANE_SPARES_PLAN),$(CHECK_TOP_SPARES_PLAN)) --mix $(CHECK_SPARES_MIX) \
	  $(addprefix --lef ,$(call spare_lefs,$*)) --distance $(CHECK_SPARES_DISTANCE) --fanout $(CHECK_SPARES_FANOUT) --halo $(CHECK_SPARES_HALO) \
	  $(if $(filter top,$*),$(addprefix --used ,$(CHECK_TOP_SPARES_USED))) > $(CHECK_OUT)/spares/$*.txt 2>&1; \
	  status=$$?; \
	  cat $(CHECK_OUT)/spares/$*.txt; \
	  [ $$status -eq 0 ] || { echo "check-spares-$*: failed (report $(CHECK_OUT)/spares/$*.txt)"; exit 1; }

# Each level's spared layout without one interior cluster, whose loss puts
# logic cells out of reach. The sign-off configurations run these as planted
# faults.
CHECK_LANE_SPARES_REMOVED ?= c09
CHECK_TOP_SPARES_REMOVED ?= c12
.PHONY: check-spares-fault-lane check-spares-fault-top
check-spares-fault: check-spares-fault-lane check-spares-fault-top

check-spares-fault-lane check-spares-fault-top: check-spares-fault-%:
	@mkdir -p $(CHECK_OUT)/spares_fault
	@removed=$(if $(filter lane,$*),$(CHECK_LANE_SPARES_REMOVED),$(CHECK_TOP_SPARES_REMOVED)); \
	  python3 tests/cases/spares/spare_faults.py $(if $(filter lane,$*),$(CHECK_LANE_SPARES_DEF),$(CHECK_TOP_SPARES_DEF)) \
	  $(CHECK_OUT)/spares_fault/$*_without_$$removed.def --remove-cluster $$removed > $(CHECK_OUT)/spares_fault/$*.log 2>&1 \
	  || { cat $(CHECK_OUT)/spares_fault/$*.log; exit 1; }
	@$(MAKE) --no-print-directory check-spares-$* CHECK_OUT=$(CHECK_OUT)/spares_fault \
	  CHECK_$(if $(filter lane,$*),LANE,TOP)_SPARES_DEF=$(CHECK_OUT)/spares_fault/$*_without_$(if $(filter lane,$*),$(CHECK_LANE_SPARES_REMOVED),$(CHECK_TOP_SPARES_REMOVED)).def

# four-state simulation of the RTL through both resets
check-x-reset:
	@mkdir -p $(CHECK_OUT)/x_reset
	@{ echo '+define+FUNCTIONAL'; \
	  for model in sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	    sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v; do \
	    echo $(KIT_REF)/$$model; done; \
	  echo $(CHECK_RTL_DIR)/common/gc_pkg.sv; \
	  ls $(CHECK_RTL_DIR)/common/*.sv | grep -v '/gc_pkg\.sv$$'; \
	  ls $(CHECK_RTL_DIR)/lane/*.sv $(CHECK_RTL_DIR)/top/*.sv; \
	  echo scripts/x_reset_tb.sv; } > $(CHECK_OUT)/x_reset/files.f
	@timeout 60 $(SIM) -f $(CHECK_OUT)/x_reset/files.f > $(CHECK_OUT)/x_reset/run.log 2>&1; \
	  status=$$?; \
	  grep '^X_RESET\|X_RESET FAIL' $(CHECK_OUT)/x_reset/run.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^X_RESET PASS' $(CHECK_OUT)/x_reset/run.log; then \
	    echo "check-x-reset: failed (exit $$status, log $(CHECK_OUT)/x_reset/run.log)"; exit 1; fi

# netlists and estimated parasitics of the placed levels, for CHECK_DATA=placed
check-placed-views:
	@mkdir -p $(CHECK_OUT)/placed
	@for level in gc_lane sequim_gc; do \
	  build=$$([ $$level = gc_lane ] && echo $(CHECK_LANE_BUILD) || echo $(CHECK_TOP_BUILD)); \
	  CHECK_LEVEL=$$level CHECK_ODB=$$build/7_detail_place.odb CHECK_VIEWS=$(CHECK_OUT)/placed \
	    $(PNR) -no_init scripts/placed_views.tcl > $(CHECK_OUT)/placed/$$level.log 2>&1 \
	    || { tail -n 20 $(CHECK_OUT)/placed/$$level.log; exit 1; }; \
	done
	@echo "placed views in $(CHECK_OUT)/placed"

# each check runs on a bad input made from the placed levels, and the
# self-test passes only if each one fails for the reason planted
case_out := $(CHECK_OUT)/cases

define expect_failure
	@echo "== $(1)"
	@if $(MAKE) --no-print-directory $(2) CHECK_OUT=$(case_out) > $(case_out)/$(1).log 2>&1; then \
	  echo "FAIL  $(1): the check passed on its bad input"; exit 1; fi
	@for pattern in $(3); do \
	  grep -qE "$$pattern" $(case_out)/$(1).log \
	    || { echo "FAIL  $(1): the check failed, but not with '$$pattern' (log $(case_out)/$(1).log)"; exit 1; }; \
	done
	@echo "      failed as planted"
endef

placed_views := CHECK_LANE_NETLIST=$(CHECK_OUT)/placed/gc_lane.v CHECK_TOP_NETLIST=$(CHECK_OUT)/placed/sequim_gc.v \
  CHECK_LANE_SPEF=$(CHECK_OUT)/placed/gc_lane.spef CHECK_TOP_SPEF=$(CHECK_OUT)/placed/sequim_gc.spef

case_floorplan := check-floorplan-lane CHECK_DATA=placed \
  CHECK_LANE_ODB=$(case_out)/lane_faults.odb CHECK_LANE_DEF=$(case_out)/lane_faults.def
case_floorplan_final := check-floorplan-lane CHECK_DATA=final \
  CHECK_LANE_ODB=build/gc_lane/7_detail_place.odb CHECK_LANE_DEF=build/gc_lane/placed.def
case_flat_timing := check-flat-timing CHECK_DATA=placed $(placed_views) CHECK_LANE_SPEF=$(case_out)/gc_lane_heavy.spef
case_flat_timing_final := check-flat-timing CHECK_DATA=final $(placed_views)
case_clock_report := check-clock-report CHECK_DATA=placed $(placed_views) CHECK_LANE_SPEF=$(case_out)/gc_lane_heavy.spef
case_clock_report_final := check-clock-report CHECK_DATA=final $(placed_views)
case_lane_budgets := check-lane-budgets CHECK_DATA=placed $(placed_views) CHECK_LANE_SPEF=$(case_out)/gc_lane_heavy.spef
case_lane_budgets_final := check-lane-budgets CHECK_DATA=final $(placed_views)
case_handoff := check-handoff CHECK_HANDOFF=$(case_out)/empty_handoff
case_density := density-report CHECK_HANDOFF=$(case_out)/empty_handoff
case_antenna := check-antenna-strict CHECK_ANTENNA_GDS=$(case_out)/antenna_case.gds CHECK_ANTENNA_TOP=antenna_case
case_hold_area := check-hold-area CHECK_DATA=placed CHECK_LANE_ODB=$(case_out)/lane_hold_cells.odb
case_scan_shift := check-scan-shift-lane CHECK_LANE_NETLIST=$(case_out)/lane_crossed_chains.v
case_scan_lengths := check-scan-shift-top CHECK_TOP_NETLIST=build/sequim_gc_eco/final.v CHECK_TOP_CHAINS="2366 2353"
case_scan_lane_lengths := check-scan-shift-lane CHECK_LANE_NETLIST=$(CHECK_OUT)/placed/gc_lane.v CHECK_LANE_CHAINS="1306 1305"
case_x_reset := check-x-reset CHECK_RTL_DIR=$(case_out)/rtl

# release 1.3's netlists with the flow's parasitics against the 125 MHz
# grade's constraints, which its worst path misses
CASE_GRADE_LANE ?= build/gc_lane_spares
CASE_GRADE_TOP ?= build/sequim_gc_hold
case_grade_constraints := check-flat-timing CHECK_DATA=final \
  CHECK_LANE_NETLIST=$(CASE_GRADE_LANE)/final.v CHECK_TOP_NETLIST=$(CASE_GRADE_TOP)/final.v \
  CHECK_LANE_SPEF=$(CASE_GRADE_LANE)/final.spef CHECK_TOP_SPEF=$(CASE_GRADE_TOP)/final.spef \
  CHECK_LANE_CONSTRAINTS=gc_lane_g125 CHECK_TOP_CONSTRAINTS=sequim_gc_g125

check-selftest: check-placed-views build/sequim_gc_eco/final.v
	@rm -rf $(case_out) && mkdir -p $(case_out)
	@CASE_ODB=build/gc_lane/7_detail_place.odb CASE_DEF=build/gc_lane/placed.def CASE_OUT=$(case_out) \
	  $(PNR) -no_init tests/cases/floorplan/lane_faults.tcl > $(case_out)/make_floorplan.log 2>&1
	@CASE_ODB=build/gc_lane/7_detail_place.odb CASE_OUT=$(case_out) \
	  $(PNR) -no_init tests/cases/hold_area/lane_hold_cells.tcl > $(case_out)/make_hold.log 2>&1
	@CASE_ODB=build/gc_lane/7_detail_place.odb CASE_OUT=$(case_out) \
	  $(PNR) -no_init tests/cases/scan_shift/lane_crossed_chains.tcl > $(case_out)/make_scan.log 2>&1
	@tests/cases/parasitics/heavy_lane_spef.sh $(CHECK_OUT)/placed/gc_lane.spef $(case_out)/gc_lane_heavy.spef
	@mkdir -p $(case_out)/empty_handoff
	@cp -r rtl $(case_out)/rtl
	@patch -s -d $(case_out)/rtl -p1 < tests/cases/x_reset/rvalid_without_reset.patch
	@klayout -b -r tests/cases/antenna/long_gate_wire.py -rd cells=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd out=$(case_out)/antenna_case.gds > $(case_out)/make_antenna.log 2>&1
	$(call expect_failure,floorplan,$(case_floorplan),'u_bitmap_hi.*orientation MX.*expected R0' 'desc_valid .north' 'nets on TopMetal1. such as desc_valid')
	$(call expect_failure,floorplan_final,$(case_floorplan_final),'placed data cannot pass as final')
	$(call expect_failure,flat_timing,$(case_flat_timing),'FAIL  func +slow +setup +-[1-9][0-9]*\.')
	$(call expect_failure,flat_timing_final,$(case_flat_timing_final),'no clock tree is built')
	$(call expect_failure,grade_constraints,$(case_grade_constraints), \
	  'func +constraints/sequim_gc_g125\.func\.sdc: clk 8\.00 ns. clk_cfg 16\.00 ns' \
	  'shift +constraints/sequim_gc_g125\.shift\.sdc' 'FAIL  func +slow +setup +-[0-9]+\.')
	$(call expect_failure,clock_report,$(case_clock_report),'FAIL  slow: clk: insertion')
	$(call expect_failure,clock_report_final,$(case_clock_report_final),'no clock tree is built')
	$(call expect_failure,lane_budgets,$(case_lane_budgets),'FAIL  setup: slack -[0-9.]+ ns at the (input|output) pins')
	$(call expect_failure,lane_budgets_final,$(case_lane_budgets_final),'no clock tree is built')
	$(call expect_failure,handoff,$(case_handoff),'slow +func: the views did not open' 'FAIL  sequim_gc.gds')
	$(call expect_failure,antenna_strict,$(case_antenna),'FAIL  Ant\.b_Metal1: [0-9]+ markers')
	$(call expect_failure,density,$(case_density),'FAIL  gc_lane: no .*gc_lane.gds' 'density report failed')
	$(call expect_failure,hold_area,$(case_hold_area),'FAIL  gc_lane: [0-9]+ hold cells')
	$(call expect_failure,scan_shift,$(case_scan_shift),'chain 0 crossed' 'chain 1 crossed' \
	  'FAIL  chain 0 cannot be traced: scan_in.0. reaches scan_out.1.')
	$(call expect_failure,scan_lengths,$(case_scan_lengths),'FAIL  chain 0 traced through 2367 flops. where CHECK_TOP_CHAINS gives 2366' \
	  'FAIL  chain 1 traced through 2352 flops. where CHECK_TOP_CHAINS gives 2353')
	$(call expect_failure,scan_lane_lengths,$(case_scan_lane_lengths), \
	  'FAIL  chain 0 traced through 1305 flops. where CHECK_LANE_CHAINS gives 1306' \
	  'FAIL  chain 1 traced through 1306 flops. where CHECK_LANE_CHAINS gives 1305')
	$(call expect_failure,x_reset,$(case_x_reset),'X_RESET unknown axil_rvalid')
	@$(MAKE) --no-print-directory check-selftest-spares
	@$(MAKE) --no-print-directory check-selftest-masks
	@$(MAKE) --no-print-directory check-selftest-dropin
	@echo "check-selftest: every check failed on its bad input"

# Release 1.2's top against release 1.1's, where the spare cells change
# Activ, Cont and other base layers. The GDS files are read where they lie and
# never made here.
case_masks := check-masks CHECK_MASKS_NEW=build/sequim_gc_spares/final.gds CHECK_MASKS_OLD=build/sequim_gc_eco/final.gds

check-selftest-masks:
	@mkdir -p $(case_out)
	$(call expect_failure,masks,$(case_masks),'FAIL  Activ: [0-9]+\.[0-9]+ um2 differ' 'FAIL  Cont: [0-9]+\.[0-9]+ um2 differ' \
	  '^mask check: FAIL')

# the spare check, the scan checks and the hand-off check on bad inputs made
# from the spared lane and the hand-off views
spare_case_out := $(case_out)/spares

case_spares_cluster := check-spares-lane CHECK_LANE_SPARES_DEF=$(spare_case_out)/without_c09.def
case_spares_untied := check-spares-lane CHECK_LANE_SPARES_DEF=$(spare_case_out)/untied.def
case_spares_output := check-spares-lane CHECK_LANE_SPARES_DEF=$(spare_case_out)/output.def
case_scan_off_chain := check-scan-shift-lane CHECK_LANE_NETLIST=$(spare_case_out)/lane_flop_off_chain.v
case_scan_dropped := check-scan-shift-lane CHECK_LANE_NETLIST=$(spare_case_out)/lane_flop_dropped.v
case_floorplan_off_chain := check-floorplan-lane CHECK_DATA=final \
  CHECK_LANE_ODB=$(spare_case_out)/lane_flop_off_chain.odb CHECK_LANE_DEF=$(spare_case_out)/lane_flop_off_chain.def
case_handoff_unclocked := check-handoff CHECK_HANDOFF=$(spare_case_out)/handoff_unclocked
case_handoff_open_input := check-handoff CHECK_HANDOFF=$(spare_case_out)/handoff_open_input

# release 1.3's top with one used spare left off the list
CASE_HOLD_SPARES_DEF ?= build/sequim_gc_hold/final.def
CASE_HOLD_SPARES_USED ?= build/sequim_gc_hold/eco_spares.csv
case_spares_used := check-spares-top CHECK_TOP_SPARES_DEF=$(CASE_HOLD_SPARES_DEF) \
  CHECK_TOP_SPARES_USED=$(spare_case_out)/used_but_one.csv
case_handoff_clocked := check-handoff CHECK_HANDOFF_USED=$(spare_case_out)/clocked_spare.csv

check-selftest-spares:
	@rm -rf $(spare_case_out) && mkdir -p $(spare_case_out)
	@{ python3 tests/cases/spares/spare_faults.py $(CHECK_LANE_SPARES_DEF) $(spare_case_out)/without_c09.def --remove-cluster c09 \
	  && python3 tests/cases/spares/spare_faults.py $(CHECK_LANE_SPARES_DEF) $(spare_case_out)/untied.def --untie spare_c05_nand2_0/B \
	  && python3 tests/cases/spares/spare_faults.py $(CHECK_LANE_SPARES_DEF) $(spare_case_out)/output.def --connect spare_c05_inv_0/Y \
	  && CASE_ODB=$(CHECK_LANE_SPARES_ODB) CASE_OUT=$(spare_case_out) $(PNR) -no_init tests/cases/scan_shift/flop_off_chain.tcl \
	  && python3 tests/cases/handoff/added_cells.py $(CHECK_HANDOFF) $(spare_case_out)/handoff_spares spare_c99 --diode \
	  && python3 tests/cases/handoff/added_cells.py $(CHECK_HANDOFF) $(spare_case_out)/handoff_unclocked extra \
	  && python3 tests/cases/handoff/added_cells.py $(CHECK_HANDOFF) $(spare_case_out)/handoff_open_input extra --diode \
	  && python3 tests/cases/spares/spare_faults.py $(CHECK_LANE_SPARES_DEF) $(spare_case_out)/moved_wire.def --move-wire \
	  && python3 tests/cases/spares/spare_faults.py $(CHECK_LANE_SPARES_DEF) $(spare_case_out)/halo.def \
	    --move-cell spare_c08_inv_0 200160 526000 \
	  && mkdir -p $(spare_case_out)/views && cp $(dir $(CHECK_LANE_SPARES_DEF))gc_lane_*.lib $(spare_case_out)/views/ \
	  && sed -e '0,/RECT  [0-9.]* /s//RECT  0.5 /' $(dir $(CHECK_LANE_SPARES_DEF))gc_lane.lef \
	    > $(spare_case_out)/views/gc_lane.lef \
	  && grep -v '^spare_c25_or2_0,' $(CASE_HOLD_SPARES_USED) > $(spare_case_out)/used_but_one.csv \
	  && printf 'spare\nspare_c28_dff_1\n' > $(spare_case_out)/clocked_spare.csv; } \
	  > $(spare_case_out)/make_cases.log 2>&1 || { tail -n 20 $(spare_case_out)/make_cases.log; exit 1; }
	$(call expect_failure,spares_cluster,$(case_spares_cluster),'FAIL  cluster c09 is missing' \
	  'FAIL  distance to [a-z0-9]+: (2[0-9]{2}|[3-9][0-9]{2})\.[0-9] um at most')
	$(call expect_failure,spares_untied,$(case_spares_untied),'FAIL  spare inputs: 1 not tied as the mix gives: spare_c05_nand2_0/B on no net')
	$(call expect_failure,spares_output,$(case_spares_output),'FAIL  spare outputs: 1 connected: spare_c05_inv_0/Y on ')
	$(call expect_failure,scan_off_chain,$(case_scan_off_chain),'spare flops off the chains: [1-9][0-9]* in the lane netlist' \
	  'FAIL  chain 0 cannot be traced: scan_in.0. splits after 199 flops')
	$(call expect_failure,scan_dropped,$(case_scan_dropped),'chain 0 traced: [0-9]+ flops' \
	  'FAIL  1 scan flops of the lane netlist are on no chain. such as ')
	$(call expect_failure,floorplan_off_chain,$(case_floorplan_off_chain),'scan chain 0 from scan_in.0. splits' \
	  'FAIL  [0-9]+ of [0-9]+ scan flops are on a chain' '[1-9][0-9]* spare flops .spare_.. off the chains')
	$(call expect_failure,handoff_unclocked,$(case_handoff_unclocked),'FAIL  slow func: unclocked register pins other than spare flop clocks: 1. such as extra_dff_0/CLK')
	$(call expect_failure,handoff_open_input,$(case_handoff_open_input),'inputs on no net. such as extra_diode_0/A')
	$(call expect_failure,spares_halo,check-spares-lane CHECK_LANE_SPARES_DEF=$(spare_case_out)/halo.def,'FAIL  keep-outs: 1 spares within 10 um of a macro: spare_c08_inv_0 by u_bitmap_lo.u_macro')
	$(call expect_failure,spares_start,check-spares-start SPARE_COMPARE_SPARED=$(spare_case_out)/moved_wire.def,'FAIL  NETS \S+ changed or missing')
	$(call expect_failure,spares_views,check-spares-views SPARE_VIEWS_SPARED=$(spare_case_out)/views,'FAIL  abstract: PIN \S+ differs')
	$(call expect_failure,spares_used,$(case_spares_used),'FAIL  spare outputs of unused spares: 1 connected: spare_c25_or2_0/X on eco_hold_packer_left' \
	  'FAIL  spare inputs of unused spares: 2 not tied')
	$(call expect_failure,handoff_clocked,$(case_handoff_clocked),'FAIL  slow func: spare flop clocks other than listed: [0-9]+. such as spare_c28_dff_1/CLK unclocked')
	@echo "== handoff_spares"
	@spares=$$(grep -cE '^\s*sg13g2_sdf\S+\s+spare_' $(CHECK_HANDOFF)/sequim_gc.v); \
	  clocked=$$($(if $(CHECK_HANDOFF_USED),grep -cE '^spare_[A-Za-z0-9]+_dff_[0-9]+(,|$$)' $(CHECK_HANDOFF_USED),echo 0)); \
	  spares=$$((spares - clocked)); \
	  $(MAKE) --no-print-directory check-handoff CHECK_OUT=$(spare_case_out) CHECK_HANDOFF=$(spare_case_out)/handoff_spares \
	  > $(spare_case_out)/handoff_spares.log 2>&1 \
	  && grep -q "slow  func .*unclocked spares $$((spares + 1))\$$" $(spare_case_out)/handoff_spares.log \
	  || { echo "FAIL  handoff_spares: the check did not pass the views' $$spares unclocked spare flops and one more with a diode (log $(spare_case_out)/handoff_spares.log)"; exit 1; }
	@echo "      passed with a spare flop and diode added"
