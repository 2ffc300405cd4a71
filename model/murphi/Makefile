RUMUR = rumur
CC = gcc
CFLAGS = -O2 -mcx16
THREADS = 4
OUT = ../../build/murphi

RUMUR_FLAGS = --deadlock-detection off --colour off

# each variant is a base model with some constants overridden
variant.swap_msg = swap_msg
variant.swap_cycle = swap_cycle
variant.swap_cycle-refill = swap_cycle REFILL_ON_TRANSFER=true
variant.swap_msg-large = swap_msg MOVE_LIMIT=4 HOST_WRITE_LIMIT=2
variant.swap_cycle-large = swap_cycle COMPLETION_LIMIT=4

# broken variants and the checks that each must fail
variant.msg-no-hazard-check = swap_msg HAZARD_CHECK=false
expect.msg-no-hazard-check = at most one swap for an LBA at the map cache

variant.msg-out-of-order-issue = swap_msg IN_ORDER_ISSUE=false
expect.msg-out-of-order-issue = swaps for one LBA out of completion order

variant.msg-tag-freed-at-completion = swap_msg FREE_TAG_ON_READ=false
expect.msg-tag-freed-at-completion = map points to programmed data of its LBA

variant.msg-slot-kept-on-drop = swap_msg FREE_SLOT_ON_DROP=false
expect.msg-slot-kept-on-drop = engine, back end or map cache can move unless settled

variant.msg-blind-map-cache = swap_msg COMPARE_AT_MAP_CACHE=false
expect.msg-blind-map-cache = map holds the latest write

variant.msg-back-end-keeps-work = swap_msg BACKEND_DROPS_ON_RESET=false
expect.msg-back-end-keeps-work = completion for a tag not in flight

variant.msg-map-cache-keeps-work = swap_msg MAP_CACHE_DROPS_ON_RESET=false
expect.msg-map-cache-keeps-work = response for a slot not in flight;request on a slot that the map cache still holds

variant.msg-range-reused = swap_msg FRESH_RANGE_AFTER_RESET=false
expect.msg-range-reused = map points to programmed data of its LBA

variant.msg-unanswered-copy-moved = swap_msg MOVE_ANSWERED_COPIES_ONLY=false
expect.msg-unanswered-copy-moved = map never points to a retired source

variant.cycle-no-hazard-check = swap_cycle HAZARD_CHECK=false
expect.cycle-no-hazard-check = two swaps for one LBA at the map cache

variant.cycle-late-slot-free = swap_cycle FREE_AT_RESPONSE_EDGE=false
expect.cycle-late-slot-free = request register holds an issued slot;every swap at the map cache holds a sent slot

variant.cycle-slot-kept-on-drop = swap_cycle FREE_SLOT_ON_DROP=false
expect.cycle-slot-kept-on-drop = every run can settle

variant.cycle-unsent-response-taken = swap_cycle IGNORE_UNSENT_SLOT=false
expect.cycle-unsent-response-taken = counters account for every response

variant.cycle-blind-map-cache = swap_cycle COMPARE_AT_MAP_CACHE=false
expect.cycle-blind-map-cache = map holds the latest write

variant.cycle-contention-as-written = swap_cycle WAITING_COMPLETION_IS_CONTENTION=false
expect.cycle-contention-as-written = completion not requested within the issue bound

BROKEN = msg-no-hazard-check cycle-late-slot-free

MUTANTS = \
  msg-no-hazard-check \
  msg-out-of-order-issue \
  msg-tag-freed-at-completion \
  msg-slot-kept-on-drop \
  msg-blind-map-cache \
  msg-back-end-keeps-work \
  msg-map-cache-keeps-work \
  msg-range-reused \
  msg-unanswered-copy-moved \
  cycle-no-hazard-check \
  cycle-late-slot-free \
  cycle-slot-kept-on-drop \
  cycle-unsent-response-taken \
  cycle-blind-map-cache \
  cycle-contention-as-written

.PHONY: model large broken mutants clean
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

model: check-swap_msg check-swap_cycle check-swap_cycle-refill

large: check-swap_msg-large check-swap_cycle-large

# expected to fail, each with a counterexample trace in its log
broken: $(BROKEN:%=trace-%)

mutants: $(MUTANTS:%=list-%)

$(OUT)/models $(OUT)/check $(OUT)/trace $(OUT)/list:
	mkdir -p $@

$(OUT)/models/%.m: $$(firstword $$(variant.$$*)).m Makefile | $(OUT)/models
	@cp $< $@.tmp
	@for setting in $(wordlist 2,$(words $(variant.$*)),$(variant.$*)); do \
	  name=$${setting%%=*}; \
	  grep -q "^  $$name : " $@.tmp || { echo "$$name is not a constant of $<"; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $${setting#*=};/" $@.tmp; \
	done
	@mv $@.tmp $@

$(OUT)/check/%.c: $(OUT)/models/%.m | $(OUT)/check
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

# one thread gives the shortest trace
$(OUT)/trace/%.c: $(OUT)/models/%.m | $(OUT)/trace
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $@ $<

# the verifier exits 0 when it stops short of --max-errors, so only its log counts here
$(OUT)/list/%.c: $(OUT)/models/%.m | $(OUT)/list
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --max-errors 1000000 --counterexample-trace off --output $@ $<

%.bin: %.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

check-%: $(OUT)/check/%.bin
	@$< > $(OUT)/check/$*.log; \
	status=$$?; \
	echo "$*: $$(grep -h -E 'No error found|failed|violated' $(OUT)/check/$*.log | head -n 1 | tr -d '\t')" \
	  "$$(grep -h -E ' states, ' $(OUT)/check/$*.log | tail -n 1 | tr -d '\t')"; \
	exit $$status

trace-%: $(OUT)/trace/%.bin
	@$< > $(OUT)/trace/$*.log; \
	status=$$?; \
	echo "$*: $$(grep -h -E 'No error found|failed|violated' $(OUT)/trace/$*.log | head -n 1 | tr -d '\t'), trace in $(OUT)/trace/$*.log"; \
	exit $$status

list-%: $(OUT)/list/%.bin
	@$< > $(OUT)/list/$*.log; \
	expected='$(expect.$*)'; \
	[ -n "$$expected" ] || { echo "$*: no property is expected to fail"; exit 1; }; \
	IFS=';'; \
	for property in $$expected; do \
	  if grep -q -F "$$property" $(OUT)/list/$*.log; then \
	    echo "$*: fails \"$$property\""; \
	  else \
	    echo "$*: no counterexample for \"$$property\""; \
	    exit 1; \
	  fi; \
	done

clean:
	rm -rf $(OUT)/models $(OUT)/check $(OUT)/trace $(OUT)/list
