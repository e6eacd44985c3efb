RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(CURDIR)/../build/model

# The repository's build folder may be a link whose target does not exist yet.
OUT := $(shell readlink -m $(BUILD))

MODELS := messages pipeline pipeline_timed
PROPOSALS := pipeline_copied pipeline_copied_timed
NEGATIVES := messages_lazy_fence messages_no_mask_stall pipeline_no_mask_stall pipeline_early_decision

.PHONY: all build run proposal negative clean check_tools
.NOTPARALLEL:
.SECONDARY:

all: run

build: $(addprefix $(OUT)/,$(MODELS))

check_tools:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }
	@mkdir -p $(OUT)

# MODEL SOURCES
# Each derived model must differ from its source, so a constant that was renamed cannot leave a
# variant identical to the model it came from.
define derive
	sed $(2) $(1) > $@.tmp
	! cmp -s $(1) $@.tmp
	mv $@.tmp $@
endef

$(OUT)/messages.m: messages.m | check_tools
	cp $< $@

$(OUT)/pipeline.m: pipeline.m | check_tools
	cp $< $@

# The design's job and GHASH lengths, with one line slot fewer to stay within the time limit
TIMED_SIZES := -e 's/^  LINE_COUNT: 4;/  LINE_COUNT: 3;/' \
               -e 's/^  JOB_CYCLES: 6;/  JOB_CYCLES: 28;/' \
               -e 's/^  GHASH_CYCLES: 3;/  GHASH_CYCLES: 12;/' \
               -e 's/^  DRAIN_BOUND: 48;/  DRAIN_BOUND: 400;/'

$(OUT)/pipeline_timed.m: pipeline.m | check_tools
	$(call derive,$<,$(TIMED_SIZES))
	grep -q '^  LINE_COUNT: 3;' $@ && grep -q '^  JOB_CYCLES: 28;' $@
	grep -q '^  GHASH_CYCLES: 12;' $@ && grep -q '^  DRAIN_BOUND: 400;' $@

$(OUT)/pipeline_copied.m: pipeline.m | check_tools
	$(call derive,$<,-e 's/^  MOVE_CARRIED_MASK: false;/  MOVE_CARRIED_MASK: true;/')

$(OUT)/pipeline_copied_timed.m: $(OUT)/pipeline_timed.m
	$(call derive,$<,-e 's/^  MOVE_CARRIED_MASK: false;/  MOVE_CARRIED_MASK: true;/')

$(OUT)/messages_lazy_fence.m: messages.m | check_tools
	$(call derive,$<,-e 's/^  LAZY_FENCE: false;/  LAZY_FENCE: true;/')

$(OUT)/messages_no_mask_stall.m: messages.m | check_tools
	$(call derive,$<,-e 's/^  SKIP_MASK_STALL: false;/  SKIP_MASK_STALL: true;/')

$(OUT)/pipeline_no_mask_stall.m: pipeline.m | check_tools
	$(call derive,$<,-e 's/^  SKIP_MASK_STALL: false;/  SKIP_MASK_STALL: true;/')

$(OUT)/pipeline_early_decision.m: pipeline.m | check_tools
	$(call derive,$<,-e 's/^  EARLY_CARRY_DECISION: false;/  EARLY_CARRY_DECISION: true;/')

# VERIFIERS
# Broken variants search with one thread, so that their counterexamples are the shortest ones.
$(addprefix $(OUT)/,$(addsuffix .c,$(NEGATIVES))): THREADS := 1

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS
define expect_pass
	@echo "model $(1): running"
	@cd $(OUT) && start=$$(date +%s) && { timeout $(TIME_LIMIT) ./$(1) > $(1).log 2>&1; status=$$?; } \
	&& elapsed=$$(( $$(date +%s) - start )) \
	&& if [ $$status -eq 124 ]; then echo "model $(1): FAIL, ran past $(TIME_LIMIT) s"; exit 1; fi \
	&& if [ $$status -ne 0 ] || ! grep -q 'No error found' $(1).log; then \
	     echo "model $(1): FAIL (exit $$status), see $(OUT)/$(1).log"; exit 1; fi \
	&& echo "model $(1): PASS in $$elapsed s, $$(grep -A2 'State Space Explored' $(1).log | grep 'states' | sed 's/^[[:space:]]*//')"
endef

define expect_violation
	@echo "model $(1): running, a violation is expected"
	@cd $(OUT) && { timeout $(TIME_LIMIT) ./$(1) > $(1).log 2>&1; status=$$?; } \
	&& if [ $$status -eq 124 ]; then echo "model $(1): FAIL, ran past $(TIME_LIMIT) s"; exit 1; fi \
	&& if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(1).log || ! grep -Eq '$(2)' $(1).log; then \
	     echo "model $(1): FAIL, the broken rule was not caught, see $(OUT)/$(1).log"; exit 1; fi \
	&& echo "model $(1): violation found as expected: $$(grep -A2 'error trace for' $(1).log | tail -1 | sed 's/^[[:space:]]*//')"
endef

run: build
	$(call expect_pass,messages)
	$(call expect_pass,pipeline)
	$(call expect_pass,pipeline_timed)

proposal: $(addprefix $(OUT)/,$(PROPOSALS))
	$(call expect_pass,pipeline_copied)
	$(call expect_pass,pipeline_copied_timed)

negative: $(addprefix $(OUT)/,$(NEGATIVES))
	$(call expect_violation,messages_lazy_fence,store after a fence merged into a line from before it)
	$(call expect_violation,messages_no_mask_stall,uses the carried mask|carried mask is not the line)
	$(call expect_violation,pipeline_no_mask_stall,carried mask)
	$(call expect_violation,pipeline_early_decision,an idle west and a ready east empty the block)

clean:
	rm -rf $(OUT)
