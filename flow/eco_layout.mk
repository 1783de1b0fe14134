# Layout of the 110.592 MHz block with the address error interrupt, from the
# patched sources of eco.mk, included by the Makefile after fast_layout.mk

ECO_BASE_DIR ?= build/foa
ECO_LAYOUT_DIR ?= build/foa_eco

# The block is laid out with the base's settings. It takes the base's unit
# areas and pin places, so that its SRAMs, pins and unit boxes stand where
# the base's do. The folders that the base's make files export are given
# here, or the sub-make would take the base's from its environment.
ECO_SETTINGS = BUILD_DIR=$(ECO_LAYOUT_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
  UNIT_AREAS_REFERENCE=$(ECO_BASE_DIR)/unit_areas.json PIN_PLACEMENT_REFERENCE=$(ECO_BASE_DIR)/2_1_floorplan.def \
  PATHS_DIR=$(ECO_LAYOUT_DIR)/paths PATHS_ODB=$(ECO_LAYOUT_DIR)/7_eco.odb HANDOFF_DIR=$(ECO_LAYOUT_DIR)/handoff \
  CLOCK_PENDING_KEY=clock_spread_eco
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_SETTINGS)
ECO_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/eco
ECO_CHECKS_DIR ?= build/checks_eco
ECO_SIGNOFF_VARS = -D eco_base=$(ECO_BASE_DIR) -D eco_layout=$(ECO_LAYOUT_DIR)

.PHONY: eco-place eco-route eco-layout eco-path-classes

# The base's floorplan comes first, since the block reads its unit areas.
eco-place: eco-sources $(ECO_BASE_DIR)/2_1_floorplan.odb
	$(ECO_MAKE) place

eco-route: eco-place
	$(ECO_MAKE) $(ECO_LAYOUT_DIR)/final.def

eco-layout: eco-route
	$(ECO_MAKE) $(ECO_LAYOUT_DIR)/final.gds

eco-path-classes: eco-route
	$(ECO_MAKE) path-classes

# checks of the block's layout

ECO_SAME_PLACE = python3 scripts/same_place.py --base $(ECO_BASE_DIR)/2_1_floorplan.def \
  --base-units $(ECO_BASE_DIR)/unit_areas.json --grade-units $(ECO_LAYOUT_DIR)/unit_areas.json

.PHONY: eco-same-place eco-check-floorplan eco-signoff-early eco-function eco-signoff-layout eco-frozen \
  eco-equiv eco-clock-report eco-sram-reads eco-status-reset

# outline, pins, SRAMs and unit areas as in the base
eco-same-place: eco-place
	$(ECO_SAME_PLACE) --grade $(ECO_LAYOUT_DIR)/2_1_floorplan.def

# the base's floorplan and scan targets
eco-check-floorplan: eco-place
	$(ECO_MAKE) check-floorplan

eco-signoff-early: eco-place
	signoff run signoff/foa_eco.toml --early $(ECO_LAYOUT_DIR)/3_3_detail_place.def \
	  --out $(SIGNOFF_OUT)/eco_early -j $(SIGNOFF_JOBS)

# lock, design and the patched bench on the patched RTL
eco-function: eco-sources
	signoff run signoff/foa_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_function -j $(SIGNOFF_JOBS)

eco-signoff-layout: eco-route
	signoff run signoff/foa_eco.toml \
	  --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
	  $(ECO_SIGNOFF_VARS) --out $(SIGNOFF_OUT)/eco_layout -j $(SIGNOFF_JOBS)

# pins, their order and the outline against the base's final DEF
eco-frozen: eco-route $(ECO_BASE_DIR)/final.def
	signoff run signoff/foa_eco.toml --only frozen $(ECO_SIGNOFF_VARS) --out $(SIGNOFF_OUT)/eco_frozen -j $(SIGNOFF_JOBS)

eco-equiv: eco-route
	$(MAKE) -f tools/equiv.mk equiv NETLIST=$(ECO_LAYOUT_DIR)/final.v DESIGN_FILES="$(ECO_RTL_FILES)" \
	  EQUIV_DIR=build/equiv_eco

eco-clock-report: eco-route
	$(ECO_MAKE) clock-report

# nothing between a 1024x64 SRAM's read pin and its capture flop
eco-sram-reads: eco-route
	python3 scripts/check_sram_reads.py $(ECO_LAYOUT_DIR)/final.v

# main resets in every cycle of a status transfer, on the patched RTL
eco-status-reset: eco-sources
	$(MAKE) status-reset DESIGN_FILES="$(ECO_RTL_FILES)" STATUS_RESET_BENCH=$(ECO_DIR)/tb/foa_status_reset_tb.sv \
	  STATUS_RESET_DIR=build/status_reset_eco

# Landing checks of the block, which CI runs after the base is routed: its
# flow through detailed routing, its place in the chip, early sign-off,
# the patched bench and its address error run with the planted fault,
# layout sign-off, equivalence, SRAM reads and its clock report.
ECO_CI_STEPS := eco-route eco-same-place eco-check-floorplan eco-signoff-early eco-function eco-bench eco-bench-fault \
  eco-signoff-layout eco-frozen eco-equiv eco-sram-reads eco-clock-report

.PHONY: eco-ci
eco-ci:
	@passed=0; \
	for step in $(ECO_CI_STEPS); do \
	  $(MAKE) $$step || { echo "eco-ci: $$step failed, $$passed of $(words $(ECO_CI_STEPS)) steps passed"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; \
	echo "eco-ci: $$passed of $(words $(ECO_CI_STEPS)) steps passed"

# Sign-off of the block and its project checks, which make signoff runs
# after the base's

.PHONY: handoff eco-handoff views-commit signoff-eco signoff-eco-run eco-checks

eco-handoff: eco-layout
	$(ECO_MAKE) handoff-set

# the hand-off sets of both grades
handoff: eco-handoff fast-handoff

# The views of each grade go to a folder named by its clock.
views-commit: eco-handoff fast-handoff
	$(ECO_MAKE) views-commit-set COMMITTED_VIEWS_DIR=views/110m592
	$(FAST_MAKE) views-commit-set COMMITTED_VIEWS_DIR=views/122m88

signoff-eco-run: eco-layout eco-handoff
	signoff run signoff/foa_eco.toml $(ECO_SIGNOFF_VARS) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

eco-checks: eco-layout eco-handoff
	$(ECO_MAKE) unit-placement spare-coverage clock-report gated-share scan-shift power-sources-check sram-reads \
	  check-views check-topmetal2 check-keepout density-check CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  GATED_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v
	$(ECO_MAKE) xstate DESIGN_FILES="$(ECO_RTL_FILES)" CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(ECO_MAKE) xstate-netlist CHECKS_DIR=$(ECO_CHECKS_DIR) XSTATE_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
	  XSTATE_DEFINES=+define+SCAN_OUT_FREE
	$(MAKE) eco-same-place eco-check-floorplan eco-status-reset eco-bench eco-bench-fault eco-equiv
	$(ECO_MAKE) power-ratios power-targets POWER_CONFIG=signoff/foa_eco.toml POWER_LAYOUT_VAR=eco_layout \
	  POWER_OUT=$(ECO_SIGNOFF_OUT)_power

signoff-eco: signoff-eco-run
	$(MAKE) eco-checks
