# Metal-only ECO of the address-error interrupt, included by the Makefile

ECO_BASE_DIR ?= build/foa
ECO_LAYOUT_DIR ?= build/foa_eco
ECO_LAYERS ?= Metal2-Metal3
ECO_SYNTH_NETLIST ?= build/eco/1_synth.v

ECO_LAYOUT_FILES := $(ECO_LAYOUT_DIR)/7_eco.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v \
  $(ECO_LAYOUT_DIR)/final.sdc $(ECO_LAYOUT_DIR)/final.spef

.PHONY: eco-layout

# the patched netlist is made by eco-synth first
eco-layout: eco-synth
	$(MAKE) $(ECO_LAYOUT_DIR)/final.gds

# The patched netlist is what the layout must equal, so a change to it
# remakes the stage even though the stage reads only the base.
ECO_PATCHED := $(ECO_LAYOUT_DIR)/7_1_eco_patched.def
ECO_ROUTED := $(ECO_LAYOUT_DIR)/7_2_eco_routed.def

# the change on spare cells, with the touched nets' wires taken out
$(ECO_PATCHED): $(ECO_BASE_DIR)/7_eco.odb $(ECO_BASE_DIR)/final.spef $(ECO_SYNTH_NETLIST) \
    flow/eco_address_error.tcl flow/eco_layout.mk $(ROUTE_COMMON)
	mkdir -p $(ECO_LAYOUT_DIR)/logs
	BUILD_DIR=$(ECO_LAYOUT_DIR) ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_LAYERS=$(ECO_LAYERS) \
	  $(PNR) flow/eco_address_error.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/7_1_eco_address_error.log

# the touched nets routed with every other net held, spliced into the patched DEF
$(ECO_ROUTED): $(ECO_PATCHED) flow/eco_route.tcl scripts/def_splice.py flow/eco_layout.mk flow/config.mk flow/route_config.mk
	BUILD_DIR=$(ECO_LAYOUT_DIR) ECO_LAYERS=$(ECO_LAYERS) \
	  $(PNR) flow/eco_route.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/7_2_eco_route.log
	python3 scripts/def_splice.py --into $(ECO_PATCHED) --wiring $(ECO_LAYOUT_DIR)/7_2_eco_scratch.def \
	  --nets $(ECO_LAYOUT_DIR)/reports/eco_address_error_nets.txt --out $@

$(ECO_LAYOUT_FILES) &: $(ECO_ROUTED) flow/eco_finish.tcl flow/final_reports.tcl $(ROUTE_COMMON)
	BUILD_DIR=$(ECO_LAYOUT_DIR) $(PNR) flow/eco_finish.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/7_3_eco_finish.log

$(ECO_LAYOUT_DIR)/merged.gds: $(ECO_LAYOUT_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/6_gds.log

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/merged.gds flow/fill.py
	$(PYTHON_EXE) flow/fill.py --gds $< --out $@ --keepout $(KEEPOUT_SIZE) --threads $(THREADS) 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/6_fill.log

# The block that is handed over is the ECO'd one. Its layout files are
# taken as they stand (-o), since the base's rules would remake them.
ECO_KEEP := $(addprefix -o ,$(ECO_PATCHED) $(ECO_ROUTED) $(ECO_LAYOUT_FILES) $(ECO_LAYOUT_DIR)/merged.gds $(ECO_LAYOUT_DIR)/final.gds)
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_LAYOUT_DIR)/handoff $(ECO_KEEP)
ECO_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/eco
ECO_CHECKS_DIR ?= build/checks_eco
ECO_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design_eco.json'))['files']))")

.PHONY: handoff eco-handoff views-commit signoff-eco signoff-eco-run eco-checks

# The sub-make takes the layout files as they stand, so it cannot see that
# they changed. Their digests are kept beside the set, and a layout that
# differs from the one the set was made from removes the set first.
ECO_HANDOFF_LAYOUT := $(ECO_LAYOUT_DIR)/handoff_layout.sha256

eco-handoff: eco-layout
	cd $(ECO_LAYOUT_DIR) && sha256sum $(notdir $(ECO_LAYOUT_FILES)) final.gds > $(notdir $(ECO_HANDOFF_LAYOUT)).new
	if ! cmp -s $(ECO_HANDOFF_LAYOUT).new $(ECO_HANDOFF_LAYOUT); then \
	  echo "handoff: the ECO'd layout is not the one of the hand-off set, which is made again"; \
	  rm -rf $(ECO_LAYOUT_DIR)/handoff; \
	fi
	mv $(ECO_HANDOFF_LAYOUT).new $(ECO_HANDOFF_LAYOUT)
	$(ECO_MAKE) handoff-set

# the hand-off sets of both grades
handoff: eco-handoff fast-handoff

# The views of each grade go to a folder named by its clock.
views-commit: eco-handoff fast-handoff
	$(ECO_MAKE) views-commit-set COMMITTED_VIEWS_DIR=views/110m592
	$(FAST_MAKE) views-commit-set COMMITTED_VIEWS_DIR=views/122m88

# the sign-off command on the ECO's configuration
signoff-eco-run: eco-layout eco-handoff
	signoff run signoff/foa_eco.toml -D eco_base=$(ECO_BASE_DIR) -D eco_layout=$(ECO_LAYOUT_DIR) \
	  --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# The project's checks on the ECO's layout, netlist, views and patched
# sources. Placement, units and spares are those of the base, which the
# frozen check holds.
eco-checks: eco-layout eco-handoff
	$(ECO_MAKE) clock-report gated-share scan-shift power-sources-check sram-reads check-views \
	  check-topmetal2 check-keepout density-check CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  GATED_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
	  SCAN_REPORT=$(ECO_BASE_DIR)/reports/scan_chains.txt
	$(ECO_MAKE) xstate-netlist CHECKS_DIR=$(ECO_CHECKS_DIR) XSTATE_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
	  XSTATE_DEFINES=+define+SCAN_OUT_FREE
	$(MAKE) status-reset DESIGN_FILES="$(ECO_DESIGN_FILES)" STATUS_RESET_BENCH=$(ECO_DIR)/tb/foa_status_reset_tb.sv \
	  STATUS_RESET_DIR=build/status_reset_eco
	$(MAKE) eco-bench eco-bench-fault
	$(MAKE) -f tools/equiv.mk equiv-eco NETLIST=$(ECO_LAYOUT_DIR)/final.v SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)
	$(ECO_MAKE) power-ratios power-targets POWER_CONFIG=signoff/foa_eco.toml POWER_LAYOUT_VAR=eco_layout \
	  POWER_OUT=$(ECO_SIGNOFF_OUT)_power

signoff-eco: signoff-eco-run
	$(MAKE) eco-checks

# Landing checks of the ECO: its layout on the base that CI has just routed,
# its own bench run and planted fault, the proof against the patched RTL, and
# the frozen layers with the timing of its layout.
.PHONY: eco-ci
eco-ci: eco-layout
	$(MAKE) eco-bench eco-bench-fault
	$(MAKE) -f tools/equiv.mk equiv-eco NETLIST=$(ECO_LAYOUT_DIR)/final.v SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)
	signoff run signoff/foa_eco.toml --only frozen,slack,electrical \
	  -D eco_base=$(ECO_BASE_DIR) -D eco_layout=$(ECO_LAYOUT_DIR) --out $(SIGNOFF_OUT)/eco_ci -j $(SIGNOFF_JOBS)

# the rerouted nets over the register block, for the run record
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/eco_nets.png

$(ECO_LAYOUT_DIR)/eco_nets.png: $(ECO_LAYOUT_DIR)/final.def flow/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ ECO_NETS=$(ECO_LAYOUT_DIR)/reports/eco_address_error_nets.txt QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/eco_picture.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/eco_picture.log
