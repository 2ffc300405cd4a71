# Lockstep comparison of the 125 MHz grade's RTL with release 1.3's
# (tests/lockstep/README.rst). The simulator is $(SIM) of tools/tools.mk.
#
#   make lockstep          the grade's patched copy against release 1.3's
#   make lockstep-faults   the comparison seen to fail on release 1.1's RTL and
#                          on each fault patch of g125/faults/, in scratch copies
#
# make lockstep compares the copies as they stand: it only asks make for
# g125-copy and hold-copy, which rebuild a copy only when its sources are
# newer than its design.json, so a copy patched in place (a sign-off fault's
# build step) is compared as patched.

LOCKSTEP_DUT_RTL ?= $(G125_COPY)/rtl
LOCKSTEP_REF_RTL ?= $(HOLD_COPY)/rtl
LOCKSTEP_OUT ?= build/lockstep/run
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
LOCKSTEP_CYCLES ?= 1000000
LOCKSTEP_JOBS ?= 8
# 0 leaves out the register view (the register file's inputs compared at each
# clk_cfg edge) or the counter presets near 2^32, both of which name signals
# inside the copies; the port comparison stays
LOCKSTEP_VIEW ?= 1
LOCKSTEP_WRAP ?= 1
LOCKSTEP_FAULT_SEEDS ?= 1 2 3 4

lockstep_defines = $(if $(filter 0,$(LOCKSTEP_VIEW)),+define+LOCKSTEP_NO_VIEW) \
  $(if $(filter 0,$(LOCKSTEP_WRAP)),+define+LOCKSTEP_NO_WRAP)
# the copies named by the two folders; the grade's and release 1.3's always
lockstep_copies = g125-copy hold-copy \
  $(if $(findstring $(ECO_COPY)/,$(LOCKSTEP_DUT_RTL) $(LOCKSTEP_REF_RTL)),eco-copy) \
  $(if $(findstring $(LP_COPY)/,$(LOCKSTEP_DUT_RTL) $(LOCKSTEP_REF_RTL)),lp-copy) \
  $(if $(strip $(foreach copy,$(STROBE_COPY) $(G125_STROBE_COPY) $(LP_STROBE_COPY),\
    $(findstring $(copy)/,$(LOCKSTEP_DUT_RTL) $(LOCKSTEP_REF_RTL)))),strobe-copy)

lockstep_env = SIM='$(SIM)' SEEDS='$(LOCKSTEP_SEEDS)' CYCLES='$(LOCKSTEP_CYCLES)' JOBS='$(LOCKSTEP_JOBS)' \
  DEFINES='$(strip $(lockstep_defines))'

.PHONY: lockstep lockstep-faults lockstep-faults-lp
lockstep: $(lockstep_copies)
	@$(lockstep_env) DUT_RTL='$(LOCKSTEP_DUT_RTL)' REF_RTL='$(LOCKSTEP_REF_RTL)' OUT='$(LOCKSTEP_OUT)' \
	  tests/lockstep/run_lockstep.sh

lockstep-faults: g125-copy hold-copy eco-copy
	@$(lockstep_env) SEEDS='$(LOCKSTEP_FAULT_SEEDS)' G125_COPY='$(G125_COPY)' ECO_COPY='$(ECO_COPY)' \
	  REF_RTL='$(LOCKSTEP_REF_RTL)' tests/lockstep/run_faults.sh

# the low-power copy's faults of lp/faults/, and release 1.1's RTL
lockstep-faults-lp: lp-copy hold-copy eco-copy
	@$(lockstep_env) SEEDS='$(LOCKSTEP_FAULT_SEEDS)' LP_COPY='$(LP_COPY)' ECO_COPY='$(ECO_COPY)' FAULT_SET=lp \
	  REF_RTL='$(LOCKSTEP_REF_RTL)' tests/lockstep/run_faults.sh
