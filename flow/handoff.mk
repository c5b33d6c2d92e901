# Hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := qpv_lane qpv_budget pepino_qpv
HANDOFF_PARTITIONS := qpv_lane qpv_budget
HANDOFF_CORNERS := SS TT FF
SENSOR := droop_temp_sensor
SENSOR_VIEWS := views/$(SENSOR).lef $(foreach corner,ss tt ff,views/$(SENSOR)_$(corner).lib) views/$(SENSOR).sp

handoff_views = $(HANDOFF_DIR)/$1/$1.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$1/$1_$(corner).lib)
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$1/$1_$(corner).spef)
handoff_sdcs = $(foreach file,$1_func.sdc $1_shift.sdc $1.sdc sdc.tcl,$(HANDOFF_DIR)/$1/$(file))
handoff_files = $(HANDOFF_DIR)/$1/$1.gds $(call handoff_views,$1) $(call handoff_spefs,$1) \
  $(HANDOFF_DIR)/$1/$1_synth.v $(HANDOFF_DIR)/$1/$1.v $(HANDOFF_DIR)/$1/$1_pg.v \
  $(call handoff_sdcs,$1) $(HANDOFF_DIR)/$1/$1_pins.csv $(HANDOFF_DIR)/$1/$1_spares.csv
sensor_files = $(addprefix $(HANDOFF_DIR)/$(SENSOR)/,$(notdir $(SENSOR_VIEWS)) $(SENSOR)_pins.csv)
pin_tables = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level)_pins.csv) $(HANDOFF_DIR)/$(SENSOR)/$(SENSOR)_pins.csv

# Every level and the sensor, with a checksum list
# The partitions are built by a make of their own before the top, because the top's synthesis takes their
# timing views only when they exist as the Makefile is read.
handoff:
	$(MAKE) $(foreach level,$(HANDOFF_PARTITIONS),handoff-$(level)) handoff-$(SENSOR)
	$(MAKE) handoff-pepino_qpv
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF_DIR)/SHA256SUMS lists $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files"

# Pin order tables alone, for sign-off to compare with doc/pins
pin-order:
	$(MAKE) $(filter-out $(HANDOFF_DIR)/pepino_qpv/%,$(pin_tables))
	$(MAKE) $(HANDOFF_DIR)/pepino_qpv/pepino_qpv_pins.csv

# Files of every level
define handoff_level
handoff-$1: $$(call handoff_files,$1)

$(HANDOFF_DIR)/$1/$1.gds: build/$1/final.gds
	@mkdir -p $$(@D)
	@echo "handoff: $$@"
	@cp $$< $$@

$(HANDOFF_DIR)/$1/$1_synth.v: build/$1/synth/$1.v
	@mkdir -p $$(@D)
	@echo "handoff: $$@"
	@cp $$< $$@

$(HANDOFF_DIR)/$1/$1_func.sdc $(HANDOFF_DIR)/$1/$1_shift.sdc: $(HANDOFF_DIR)/$1/%: constraints/%
	@mkdir -p $$(@D)
	@echo "handoff: $$@"
	@cp $$< $$@

# Point the budgets at the helper beside them, so that the folder can be read without the sign-off installation
$(HANDOFF_DIR)/$1/$1.sdc: constraints/$1.sdc
	@mkdir -p $$(@D)
	@echo "handoff: $$@"
	@sed 's|^source .*/sdc\.tcl$$$$|source [file join [file dirname [info script]] sdc.tcl]|' $$< > $$@
	@! grep -q '^source /' $$@

$(HANDOFF_DIR)/$1/sdc.tcl: $(SIGNOFF_HOME)/sdc.tcl
	@mkdir -p $$(@D)
	@echo "handoff: $$@"
	@cp $$< $$@

# Write the final netlists from the final database
$(HANDOFF_DIR)/$1/$1.v $(HANDOFF_DIR)/$1/$1_pg.v &: build/$1/eco.odb scripts/handoff_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$1
	@echo "handoff: $1 netlists"
	HANDOFF_LEVEL=$1 HANDOFF_DIR=$$(@D) $$(PNR) -exit -log $(HANDOFF_WORK)/$1/netlist.log scripts/handoff_netlist.tcl

# Write the pin order from the final DEF, which the ECO stage writes beside its database
$(HANDOFF_DIR)/$1/$1_pins.csv: build/$1/eco.odb scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py build/$1/final.def -o $$@

# List the spare cells from the final DEF
# The list is written beside the hand-off first and moved in only when the spares pass their checks.
$(HANDOFF_DIR)/$1/$1_spares.csv: build/$1/eco.odb scripts/spare_cells.py $$(filter build/%,$$(call spare_lefs,$1))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$1
	@echo "handoff: $$@"
	python3 scripts/spare_cells.py --level $1 --def build/$1/final.def $$(addprefix --lef ,$$(call spare_lefs,$1)) \
	  --list $(HANDOFF_WORK)/$1/$1_spares.csv
	@mv $(HANDOFF_WORK)/$1/$1_spares.csv $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Partition views as the layout flow writes them
# Every corner's SPEF comes from the abstract run of that corner, extracted from the final database. ASAP7 has
# one set of extraction rules, so the three differ only in the order of their entries. A view written from an
# earlier stage (ABSTRACT_STAGE) is refused.
define handoff_partition
$(call handoff_views,$1) $(call handoff_spefs,$1) &: build/$1/abstract/$1.lef
	@mkdir -p $(HANDOFF_DIR)/$1
	@for corner in $(HANDOFF_CORNERS); do \
	  grep -q "from the eco stage" build/$1/abstract/abstract_$$$$corner.log \
	    || { echo "handoff: the $1 $$$$corner view was not written from the final database"; exit 1; }; \
	  echo "handoff: $(HANDOFF_DIR)/$1/$1_$$$$corner.lib and .spef"; \
	  cp build/$1/abstract/$1_$$$$corner.lib $(HANDOFF_DIR)/$1/; \
	  cp build/$1/abstract_$$$$corner.spef $(HANDOFF_DIR)/$1/$1_$$$$corner.spef; \
	done
	@echo "handoff: $(HANDOFF_DIR)/$1/$1.lef"
	@cp build/$1/abstract/$1.lef $(HANDOFF_DIR)/$1/
endef
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition,$(level))))

# Top views
# The top's SDC names driving cells for its ports, which a timing view can count into every arc, so the views
# are written from a copy without them. Each corner gets a session of its own.
TOP_VIEW_SDC := $(HANDOFF_WORK)/pepino_qpv/sdc/pepino_qpv_func.sdc

$(HANDOFF_WORK)/pepino_qpv/sdc/pepino_qpv_func.sdc: constraints/pepino_qpv_func.sdc constraints/pepino_qpv.sdc
	@mkdir -p $(@D)
	@echo "handoff: $(@D) without driving cells"
	@cp constraints/pepino_qpv_func.sdc $@
	@grep -v '^ *set_driving_cell' constraints/pepino_qpv.sdc > $(@D)/pepino_qpv.sdc
	@! grep -q 'set_driving_cell' $(@D)/*.sdc

$(call handoff_views,pepino_qpv) $(call handoff_spefs,pepino_qpv) &: build/pepino_qpv/eco.odb \
    scripts/handoff_top_views.tcl $(TOP_VIEW_SDC) $(filter-out $(call level_sdc,pepino_qpv),$(call level_setup,pepino_qpv)) \
    $(foreach part,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),build/$(part)/abstract/$(part)_$(corner).lib))
	@mkdir -p $(HANDOFF_DIR)/pepino_qpv $(HANDOFF_WORK)/pepino_qpv
	for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: pepino_qpv $$corner views"; \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/pepino_qpv LEVEL_SDC=$(TOP_VIEW_SDC) \
	    $(PNR) -threads $(PNR_THREADS) -exit -log $(HANDOFF_WORK)/pepino_qpv/views_$$corner.log \
	    scripts/handoff_top_views.tcl || exit 1; \
	done

# Sensor views as the analog team delivers them
handoff-$(SENSOR): $(sensor_files)

$(HANDOFF_DIR)/$(SENSOR)/%: views/%
	@mkdir -p $(@D)
	@echo "handoff: $@"
	@cp $< $@

$(HANDOFF_DIR)/$(SENSOR)/$(SENSOR)_pins.csv: views/$(SENSOR).lef scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< --macro $(SENSOR) -o $@

.PHONY: handoff pin-order handoff-$(SENSOR) $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
