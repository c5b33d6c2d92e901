# Protocol model checks

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
BUILD := ../../build/murphi

MODEL := budget_pipeline
VERIFIER := $(BUILD)/$(MODEL)
MUTANT := $(BUILD)/$(MODEL)_no_w2

all: check fault-w2

# Generate and compile the verifiers
$(BUILD)/%.c: %.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is missing (apt-get install rumur)"; exit 1; }
	@echo "model: generating $@"
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

$(BUILD)/%_no_w2.m: %.m
	@mkdir -p $(@D)
	@echo "model: $@ is $< without the W2 patch"
	sed 's/^  W2_PATCH: true;/  W2_PATCH: false;/' $< > $@
	@grep -q '^  W2_PATCH: false;' $@ || { echo "model: W2_PATCH not found in $<"; exit 1; }

$(BUILD)/%_no_w2.c: $(BUILD)/%_no_w2.m
	@echo "model: generating $@"
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# Run the full check
check: $(VERIFIER)
	@echo "model: checking $(MODEL) on $(THREADS) threads"
	@start=$$(date +%s); \
	$(VERIFIER) 2>&1 | tee $(BUILD)/$(MODEL).log | awk '!/states explored/ || $$3 % 1000000 == 0 { print; fflush() }'; \
	echo "model: $(MODEL) passed in $$(( $$(date +%s) - start )) s"

# The model must catch a missing W2 patch
fault-w2: $(MUTANT)
	@echo "model: checking $(MODEL) without the W2 patch, which must fail"
	@if $(MUTANT) > $(MUTANT).log 2>&1; then \
	  echo "model: FAIL, the missing W2 patch went unnoticed"; exit 1; \
	fi
	@grep -q 'row image holds data the read did not return' $(MUTANT).log || \
	  { echo "model: FAIL, the mutant stopped for another reason, see $(MUTANT).log"; exit 1; }
	@echo "model: the missing W2 patch was found, counterexample in $(MUTANT).log"

clean:
	rm -rf $(BUILD)

.PHONY: all check fault-w2 clean
.SECONDARY:
