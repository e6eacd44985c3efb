ROOT := $(abspath ../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD_DIR ?= $(ROOT)/build/unit
BENCHES := aes_sbox_tb aes_key_expand_tb aes_round_lane_tb ghash_core_tb
SEED ?= 1

RTL_MODULES := gf16_multiply gf16_inverse aes_sbox_front aes_sbox_back aes_mix_column aes_round_lane aes_key_expand ghash_core
RTL_FILES := $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(RTL_MODULES)))
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique
LINT_TOPS := aes_round_lane aes_key_expand ghash_core
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(SEED)

.PHONY: unit lint clean $(BENCHES)

unit: lint $(addprefix $(BUILD_DIR)/,$(addsuffix .stamp,$(BENCHES)))
	@passed=0; failed=0; \
	for bench in $(BENCHES); do \
	  if $(BUILD_DIR)/$$bench/$$bench $(RUN_FLAGS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL $$bench exited non-zero"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

lint:
	for top in $(LINT_TOPS); do verilator --lint-only -Wall --top-module $$top $(RTL_FILES) || exit 1; done

$(BUILD_DIR)/%.stamp: %.sv crypto_reference.sv $(RTL_FILES)
	mkdir -p $(BUILD_DIR)
	verilator $(VERILATOR_FLAGS) --top-module $* -Mdir $(BUILD_DIR)/$* -o $* crypto_reference.sv $(RTL_FILES) $< \
	  > $(BUILD_DIR)/$*.log 2>&1 || { cat $(BUILD_DIR)/$*.log; exit 1; }
	touch $@

$(BENCHES): %: $(BUILD_DIR)/%.stamp
	$(BUILD_DIR)/$*/$* $(RUN_FLAGS)

clean:
	rm -rf $(BUILD_DIR)
