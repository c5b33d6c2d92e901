# Spare cells

SPARE_LEVELS := qpv_lane qpv_budget pepino_qpv

# LEFs of each level
# A partition reads the cell and macro LEFs alone, so its spare list can be written before the other partition's
# abstract exists. The top also reads the partitions' abstracts.
spare_lefs = $(if $(filter $(PARTITIONS),$1),$(filter-out build/%,$(CLASS_LEFS)),$(CLASS_LEFS))
SPARE_CASE_LEFS := $(filter $(FLOW_HOME)/%,$(CLASS_LEFS))

# Check every level's spares in its final DEF
spare-cells:
	@mkdir -p build/spares
	@rm -f build/spares/spares.csv
	@status=0; $(foreach level,$(SPARE_LEVELS),\
	  python3 scripts/spare_cells.py --level $(level) --def build/$(level)/final.def \
	    $(addprefix --lef ,$(call spare_lefs,$(level))) --csv build/spares/spares.csv 2>&1 \
	    | tee build/spares/$(level).txt || status=1;) \
	exit $$status

# The check must pass its good level and reject the level that lacks a module
spare-cells-bad:
	@mkdir -p build/spares
	python3 scripts/spare_cells.py --level good --def tests/cases/spare_cells_good.def \
	  $(addprefix --lef ,$(SPARE_CASE_LEFS)) 2>&1 | tee build/spares/good.log
	! python3 scripts/spare_cells.py --level bad --def tests/cases/spare_cells_bad.def \
	  $(addprefix --lef ,$(SPARE_CASE_LEFS)) 2>&1 | tee build/spares/bad.log
	grep -q "nearest spare beyond the limit of 30 um" build/spares/bad.log

.PHONY: spare-cells spare-cells-bad
