# Placement of each unit inside its area of the floorplan, included by the
# Makefile after tests/checks.mk and ci.mk

UNIT_AREAS := $(BUILD_DIR)/unit_areas.json
UNIT_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
UNIT_PLACEMENT = python3 scripts/unit_placement.py --units $(UNIT_AREAS) --lef $(UNIT_LEFS)

.PHONY: unit-placement unit-picture

# A unit below its bound fails unless signoff/pending lists unit_share_NAME.
unit-placement: $(BUILD_DIR)/3_3_detail_place.odb scripts/unit_placement.py
	@mkdir -p $(BUILD_DIR)/reports
	$(UNIT_PLACEMENT) --def $(BUILD_DIR)/3_3_detail_place.def --pending signoff/pending \
	  --rst $(BUILD_DIR)/reports/unit_placement.rst | tee $(BUILD_DIR)/reports/unit_placement.txt

unit-picture: $(BUILD_DIR)/units.png

$(BUILD_DIR)/units.png: $(BUILD_DIR)/3_3_detail_place.odb $(UNIT_AREAS) scripts/unit_picture.py scripts/unit_placement.py
	python3 scripts/unit_picture.py --def $(BUILD_DIR)/3_3_detail_place.def --units $(UNIT_AREAS) \
	  --lef $(UNIT_LEFS) --out $@

CI_STEPS += unit-placement

# planted faults: band unit 0 mirrored to the east side, and a buffer that
# nothing connects
UNIT_FAULT_UNIT := band0
UNIT_FAULT_CHECK = $(UNIT_PLACEMENT) --def $(FAULTS_DIR)/$@/3_3_detail_place.def

FAULT_CASES += fault-unit-placement fault-unit-stray
.PHONY: fault-unit-placement fault-unit-stray

# The case proves nothing where the unit already misses its bound, so it
# fails then.
fault-unit-placement: FAULT_MESSAGE = unit_placement: FAIL, $(UNIT_FAULT_UNIT) has
fault-unit-placement: $(BUILD_DIR)/3_3_detail_place.odb $(FAULT_INPUTS)/units_moved_unit.py scripts/unit_placement.py
	@mkdir -p $(FAULTS_DIR)/$@
	@$(UNIT_PLACEMENT) --def $(BUILD_DIR)/3_3_detail_place.def > $(FAULTS_DIR)/$@/unplanted.log 2>&1; \
	  if grep -qF -- "$(FAULT_MESSAGE)" $(FAULTS_DIR)/$@/unplanted.log; then \
	    echo "$@: FAIL ($(UNIT_FAULT_UNIT) is below its bound before the fault is planted, log $(FAULTS_DIR)/$@/unplanted.log)"; \
	    exit 1; \
	  fi
	@python3 $(FAULT_INPUTS)/units_moved_unit.py $(BUILD_DIR)/3_3_detail_place.def $(UNIT_AREAS) $(UNIT_FAULT_UNIT) \
	  $(FAULTS_DIR)/$@/3_3_detail_place.def > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@$(UNIT_FAULT_CHECK) >> $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

fault-unit-stray: FAULT_MESSAGE = unit_placement: FAIL, no unit for stray_buffer
fault-unit-stray: $(BUILD_DIR)/3_3_detail_place.odb $(FAULT_INPUTS)/units_stray_cell.py scripts/unit_placement.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/units_stray_cell.py $(BUILD_DIR)/3_3_detail_place.def \
	  $(FAULTS_DIR)/$@/3_3_detail_place.def > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@$(UNIT_FAULT_CHECK) >> $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

# spare cell modules: reach over every unit's area and the clock of each spare flop
SPARE_COVERAGE = python3 scripts/spare_coverage.py --units $(UNIT_AREAS) --lef $(UNIT_LEFS) --reach $(SPARE_REACH)

.PHONY: spare-coverage spare-picture

spare-coverage: $(BUILD_DIR)/3_3_detail_place.odb scripts/spare_coverage.py
	@mkdir -p $(BUILD_DIR)/reports
	$(SPARE_COVERAGE) --def $(BUILD_DIR)/3_3_detail_place.def | tee $(BUILD_DIR)/reports/spare_coverage.txt

spare-picture: $(BUILD_DIR)/spares.png

$(BUILD_DIR)/spares.png: $(BUILD_DIR)/3_3_detail_place.odb $(UNIT_AREAS) scripts/unit_picture.py scripts/spare_coverage.py
	python3 scripts/unit_picture.py --def $(BUILD_DIR)/3_3_detail_place.def --units $(UNIT_AREAS) \
	  --lef $(UNIT_LEFS) --spares $(SPARE_REACH) --out $@

CI_STEPS += spare-coverage

# Planted faults: an averager module renamed, so that it no longer counts
# as a spare, and a register clock side module renamed into the register
# main side, where its clk_reg flop is in the wrong domain.
FAULT_CASES += fault-spare-coverage fault-spare-domain
.PHONY: fault-spare-coverage fault-spare-domain

fault-spare-coverage: FAULT_MESSAGE = spare_coverage: FAIL, averager has points
fault-spare-coverage: SPARE_FAULT = spares_removed_module.sed
fault-spare-domain: FAULT_MESSAGE = spare_coverage: FAIL, spare flop u_regs.u_main.spare_09_sdfrbpq_0 runs on clk_reg
fault-spare-domain: SPARE_FAULT = spares_wrong_domain.sed

fault-spare-coverage fault-spare-domain: %: $(BUILD_DIR)/3_3_detail_place.odb scripts/spare_coverage.py \
    $(FAULT_INPUTS)/spares_removed_module.sed $(FAULT_INPUTS)/spares_wrong_domain.sed
	@mkdir -p $(FAULTS_DIR)/$@
	@sed -f $(FAULT_INPUTS)/$(SPARE_FAULT) $(BUILD_DIR)/3_3_detail_place.def \
	  > $(FAULTS_DIR)/$@/3_3_detail_place.def 2> $(FAULTS_DIR)/$@/check.log || $(fault_unplanted)
	@! cmp -s $(BUILD_DIR)/3_3_detail_place.def $(FAULTS_DIR)/$@/3_3_detail_place.def || $(fault_unplanted)
	@$(SPARE_COVERAGE) --def $(FAULTS_DIR)/$@/3_3_detail_place.def >> $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

# the plan's picture of the spares, small and in 8 bits
doc/spares.png: $(BUILD_DIR)/spares.png
	convert $< -resize 800x +dither -colors 96 PNG8:$@
