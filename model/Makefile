BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --symmetry-reduction off
CFLAGS = -std=c11 -O2 -mcx16

MODELS = order sched

# each switch must give a counterexample
ORDER_EXPERIMENTS = QUIET
SCHED_EXPERIMENTS = SAVE_DURING_X READY_BEFORE_SAVE SAVE_FINISHED ZERO_NOT_SAVED DONE_IGNORES_LOOKUPS

.PHONY: all experiments clean $(MODELS)

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.log

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep "states," $@

experiments: $(ORDER_EXPERIMENTS:%=$(BUILD)/order_%.trace) $(SCHED_EXPERIMENTS:%=$(BUILD)/sched_%.trace)

$(BUILD)/order_QUIET.m: order.m
	mkdir -p $(BUILD)
	sed 's/^  QUIET: LATENCY;/  QUIET: LATENCY - 2;/' $< > $@

$(BUILD)/sched_%.m: sched.m
	mkdir -p $(BUILD)
	sed 's/^  $*: false;/  $*: true;/' $< > $@

$(BUILD)/%.trace: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	cc $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	! timeout $(TIME_LIMIT) $(BUILD)/$* > $@.tmp 2>&1
	grep -q "error trace for" $@.tmp
	mv $@.tmp $@
	grep -A2 "error trace for" $@ | tail -1

clean:
	rm -rf $(BUILD)
