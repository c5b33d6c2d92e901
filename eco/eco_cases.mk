# Release 1.3 case files

ECO_DIR ?= build/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_CASE_DIR := $(ECO_DIR)/cases

# Every run of the bench gets its case file here, the unchanged ones too, so the bench reads one folder
ECO_RUNS := $(basename $(notdir $(wildcard tests/cases/*.hex)))
ECO_CASES := $(addprefix $(ECO_CASE_DIR)/,$(addsuffix .hex,$(ECO_RUNS)))

# Generate with the patched model
# The files are written to a new folder first, so a failed run leaves no mix of old and new cases.
$(ECO_CASES) &: $(ECO_SRC)/applied
	@echo "eco: generate $(words $(ECO_RUNS)) case files with the patched model"
	@test -n "$(ECO_RUNS)" || { echo "eco: no case files in tests/cases to name the runs"; exit 1; }
	@rm -rf $(ECO_CASE_DIR).new
	@python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASE_DIR).new $(ECO_RUNS)
	@for run in $(ECO_RUNS); do \
	  test -s $(ECO_CASE_DIR).new/$$run.hex || { echo "eco: $$run.hex was not written"; exit 1; }; \
	done
	@rm -rf $(ECO_CASE_DIR)
	@mv $(ECO_CASE_DIR).new $(ECO_CASE_DIR)

eco-cases: $(ECO_CASES)

# Self-tests of the patched model
eco-model-test: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/model/test_model.py -v

.PHONY: eco-cases eco-model-test
