# Bench runs with the HOLDING check bound into the top. Sign-off refuses a
# bind in a bench, so the check is built in only here, through the
# copies' own run_bench.sh.
BENCH_OUT := build/bench
BENCH_CHECKS ?= $(CURDIR)/bench/gc_holding_check.sv
BENCH_MUTANT := $(BENCH_OUT)/drop_spine_term
BENCH_MESSAGE := u_holding_check: HOLDING 1 with a formed move command left

# copy folder, output folder, clk period in ns
bench_run = VFLAGS="$(BENCH_CHECKS)" OUT=$(CURDIR)/$(BENCH_OUT)/$(2) PERIOD_NS=$(3) $(1)/tb/run_bench.sh

.PHONY: bench-hold13 bench-g125 bench-lp bench-strobe13 bench-g125-strobe bench-lp-strobe bench-hold-mutant

bench-hold13: hold-copy
	mkdir -p $(BENCH_OUT)
	$(call bench_run,$(HOLD_COPY),hold13,8.70) | tee $(BENCH_OUT)/hold13.txt; exit $${PIPESTATUS[0]}

bench-g125: g125-copy
	mkdir -p $(BENCH_OUT)
	$(call bench_run,$(G125_COPY),g125,8.00) | tee $(BENCH_OUT)/g125.txt; exit $${PIPESTATUS[0]}

bench-lp: lp-copy
	mkdir -p $(BENCH_OUT)
	$(call bench_run,$(LP_COPY),lp,8.70) | tee $(BENCH_OUT)/lp.txt; exit $${PIPESTATUS[0]}

bench-strobe13: strobe-copy
	mkdir -p $(BENCH_OUT)
	$(call bench_run,$(STROBE_COPY),strobe13,8.70) | tee $(BENCH_OUT)/strobe13.txt; exit $${PIPESTATUS[0]}

bench-g125-strobe: strobe-copy
	mkdir -p $(BENCH_OUT)
	$(call bench_run,$(G125_STROBE_COPY),g125_strobe,8.00) | tee $(BENCH_OUT)/g125_strobe.txt; exit $${PIPESTATUS[0]}

bench-lp-strobe: strobe-copy
	mkdir -p $(BENCH_OUT)
	$(call bench_run,$(LP_STROBE_COPY),lp_strobe,8.70) | tee $(BENCH_OUT)/lp_strobe.txt; exit $${PIPESTATUS[0]}

# The bench must fail on the mutant, and on the bound check's message, since
# the mutant passes every run at the ports.
bench-hold-mutant: hold-copy bench/faults/drop_spine_term.patch
	rm -rf $(BENCH_MUTANT)
	mkdir -p $(BENCH_MUTANT)
	cp -r $(HOLD_COPY)/rtl $(HOLD_COPY)/tb $(HOLD_COPY)/model $(BENCH_MUTANT)/
	patch -s -d $(BENCH_MUTANT) -p1 < bench/faults/drop_spine_term.patch
	grep -q '^ *assign moves_formed = move_valid;' $(BENCH_MUTANT)/rtl/top/sequim_gc.sv
	if $(call bench_run,$(BENCH_MUTANT),drop_spine_term/runs,8.70) > $(BENCH_MUTANT)/bench.txt; then \
	  cat $(BENCH_MUTANT)/bench.txt; echo "bench-hold-mutant: FAIL, the bench passes on the mutant"; exit 1; fi
	cat $(BENCH_MUTANT)/bench.txt
	grep -h 'BENCH FAIL' $(BENCH_MUTANT)/runs/*.log | grep -F '$(BENCH_MESSAGE)' \
	  || { echo "bench-hold-mutant: FAIL, the bench fails but not on the HOLDING check"; exit 1; }
	@echo "bench-hold-mutant: the mutant is caught by the HOLDING check"
