# Muroran-FOA build: synthesis and layout of the foa block

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# threads for synthesis and layout, the same in every run
THREADS ?= 8
BUILD_DIR ?= build/foa

include flow/config.mk
include tools/tools.mk
include flow/route.mk
include flow/handoff.mk
include flow/paths.mk
include flow/density.mk
include flow/drc_extra.mk
include verify.mk
include ci.mk
include tests/checks.mk
include status_reset.mk
include scripts/power.mk
include scripts/units.mk
include scripts/spare_access.mk
include scripts/stability.mk
include formal.mk
include formal_mutants.mk
include unit.mk
include eco.mk
include fast.mk
include sequence.mk
include flow/fast_layout.mk
include flow/clock_picture.mk
include flow/eco_layout.mk

RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

export THREADS BUILD_DIR RTL_FILES

LOGS := $(BUILD_DIR)/logs
# A grade's SDC sources the base's, which SDC_EXTRA names.
FLOW_COMMON := flow/load.tcl flow/unit_areas.tcl flow/config.mk $(SDC_FILE) $(SDC_EXTRA) constraints/foa_common.sdc $(PNR_SETUP_TCL)

.PHONY: synth floorplan place picture check-floorplan clean-foa

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_3_pdn.odb
place: $(BUILD_DIR)/3_3_detail_place.odb
picture: $(BUILD_DIR)/place.png

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) $(SDC_FILE) $(SDC_EXTRA) constraints/foa_common.sdc tools/synth.tcl flow/config.mk
	mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(RUN_SYNTH) 2>&1 | tee $(LOGS)/1_synth.log

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(UNIT_AREAS_REFERENCE) \
    $(PIN_PLACEMENT_REFERENCE)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD_DIR)/2_2_scan_swap.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(PNR) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan_swap.log

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
	$(PNR) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/2_3_pdn.odb flow/global_place.tcl $(FLOW_COMMON)
	$(PNR) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(BUILD_DIR)/3_1_spares.odb: $(BUILD_DIR)/3_1_global_place.odb flow/spares.tcl $(FLOW_COMMON)
	$(PNR) flow/spares.tcl 2>&1 | tee $(LOGS)/3_1_spares.log

$(BUILD_DIR)/3_2_scan_stitch.odb: $(BUILD_DIR)/3_1_spares.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(PNR) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(BUILD_DIR)/3_3_detail_place.odb: $(BUILD_DIR)/3_2_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(PNR) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_detail_place.log

# the picture is drawn by OpenROAD from the DEF
$(BUILD_DIR)/place.png: $(BUILD_DIR)/3_3_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

check-floorplan: $(BUILD_DIR)/3_3_detail_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/3_3_detail_place.def \
	  --floorplan $(BUILD_DIR)/2_1_floorplan.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

clean-foa:
	rm -rf $(BUILD_DIR)
