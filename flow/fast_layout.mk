# Layout of the 122.88 MHz grade, included by the Makefile after fast.mk

FAST_LAYOUT_DIR ?= build/foa_fast
FAST_BASE_DIR ?= build/foa
FAST_RTL_FILES = $(patsubst rtl/%,$(FAST_DIR)/rtl/%,$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
FAST_SDC := constraints/foa_fast_func.sdc

# The tree builder is asked for this lead of the 1024x64 SRAMs over their
# capture flops (ns), and the clock report accepts leads between the least
# that the SRAM read needs and the most that the SRAM inputs allow, as the
# specification derives under Early SRAM clocks.
FAST_EARLY_OFFSET := 0.40
FAST_EARLY_MIN := 0.35
FAST_EARLY_MAX := 0.60
FAST_CLOCK_EARLY_ARGS = --early-sinks $(FAST_LAYOUT_DIR)/reports/final_early_sinks.tsv \
  --early-min $(FAST_EARLY_MIN) --early-max $(FAST_EARLY_MAX)

# The grade's settings. It takes the base's unit areas and pin places, so
# that its SRAMs, pins and unit boxes stand where the base's do. The folders
# that the base's make files export are given here, or the sub-make would
# take the base's from its environment.
FAST_SETTINGS = BUILD_DIR=$(FAST_LAYOUT_DIR) RTL_FILES="$(FAST_RTL_FILES)" \
  SDC_FILE=$(FAST_SDC) SDC_EXTRA=constraints/foa_func.sdc \
  UNIT_AREAS_REFERENCE=$(FAST_BASE_DIR)/unit_areas.json PIN_PLACEMENT_REFERENCE=$(FAST_BASE_DIR)/2_1_floorplan.def \
  EARLY_MACRO_MASTER=RM_IHPSG13_1P_1024x64_c2_bm_bist EARLY_MACRO_OFFSET=$(FAST_EARLY_OFFSET) \
  EARLY_MACRO_MIN=$(FAST_EARLY_MIN) EARLY_MACRO_LOAD_DELAY=0.02 \
  CLOCK_EARLY_ARGS="$(FAST_CLOCK_EARLY_ARGS)" SPARE_ACCESS_KEEPOUT=1 \
  PATHS_DIR=$(FAST_LAYOUT_DIR)/paths PATHS_ODB=$(FAST_LAYOUT_DIR)/7_eco.odb HANDOFF_DIR=$(FAST_LAYOUT_DIR)/handoff \
  CLOCK_PENDING_KEY=clock_spread_fast
FAST_MAKE = $(MAKE) --no-print-directory $(FAST_SETTINGS)

.PHONY: fast-synth fast-place fast-route fast-layout fast-path-classes fast-path-classes-placed

fast-synth: fast-sources
	$(FAST_MAKE) synth

# The base's floorplan comes first, since the grade reads its unit areas.
fast-place: fast-sources $(FAST_BASE_DIR)/2_1_floorplan.odb
	$(FAST_MAKE) place

fast-route: fast-place
	$(FAST_MAKE) $(FAST_LAYOUT_DIR)/final.def

fast-layout: fast-route
	$(FAST_MAKE) $(FAST_LAYOUT_DIR)/final.gds

fast-path-classes: fast-route
	$(FAST_MAKE) path-classes

fast-path-classes-placed: fast-place
	$(FAST_MAKE) path-classes-placed

# checks of the grade's layout

SAME_PLACE = python3 scripts/same_place.py --base $(FAST_BASE_DIR)/2_1_floorplan.def \
  --base-units $(FAST_BASE_DIR)/unit_areas.json --grade-units $(FAST_LAYOUT_DIR)/unit_areas.json

.PHONY: fast-same-place fast-same-place-fault fast-check-floorplan fast-signoff-early fast-function fast-spare-access fast-spare-access-fault fast-frozen \
  fast-signoff-layout fast-equiv fast-clock-report

# outline, pins, SRAMs and unit areas as in the base
fast-same-place: fast-place
	$(SAME_PLACE) --grade $(FAST_LAYOUT_DIR)/2_1_floorplan.def

# the same with the stage 0 frame buffer moved 50 um in a copy
fast-same-place-fault: FAULT_MESSAGE = FAIL SRAM u_framebuf.g_port\[0\].u_port.u_sram.u_macro
fast-same-place-fault: fast-place
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/floorplan_moved_sram.py $(FAST_LAYOUT_DIR)/2_1_floorplan.def \
	  $(FAULTS_DIR)/$@/2_1_floorplan.def > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@$(SAME_PLACE) --grade $(FAULTS_DIR)/$@/2_1_floorplan.def >> $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

# the base's floorplan and scan targets, on the grade
fast-check-floorplan: fast-place
	$(FAST_MAKE) check-floorplan

fast-signoff-early: fast-place
	signoff run signoff/foa_fast.toml --early $(FAST_LAYOUT_DIR)/3_3_detail_place.def \
	  --out $(SIGNOFF_OUT)/fast_early -j $(SIGNOFF_JOBS)

# lock, design and the grade's bench on its RTL
fast-function: fast-sources
	signoff run signoff/foa_fast.toml --only lock,design,bench --out $(SIGNOFF_OUT)/fast_function -j $(SIGNOFF_JOBS)

# placement, routing and timing of the routed grade
fast-signoff-layout: fast-route
	signoff run signoff/foa_fast.toml \
	  --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
	  -D fast_base=$(FAST_BASE_DIR) -D fast_layout=$(FAST_LAYOUT_DIR) --out $(SIGNOFF_OUT)/fast_layout -j $(SIGNOFF_JOBS)

# The grade's pins, their order and its outline against the base's final
# DEF. CI runs it after the base is routed, since the grade's other steps
# run beside the base's and may end first.
fast-frozen: fast-route $(FAST_BASE_DIR)/final.def
	signoff run signoff/foa_fast.toml --only frozen \
	  -D fast_base=$(FAST_BASE_DIR) -D fast_layout=$(FAST_LAYOUT_DIR) --out $(SIGNOFF_OUT)/fast_frozen -j $(SIGNOFF_JOBS)

fast-equiv: fast-route
	$(MAKE) -f tools/equiv.mk equiv NETLIST=$(FAST_LAYOUT_DIR)/final.v DESIGN_FILES="$(FAST_RTL_FILES)" \
	  EQUIV_DIR=build/equiv_fast

fast-clock-report: fast-route
	$(FAST_MAKE) clock-report

# spare pins that a held-wiring ECO can reach, at least 95% on the grade
fast-spare-access: fast-route
	$(MAKE) spare-access SPARE_ACCESS_DEF=$(FAST_LAYOUT_DIR)/final.def SPARE_ACCESS_DIR=build/spare_access_fast

fast-spare-access-fault: fast-route
	$(MAKE) spare-access-fault SPARE_ACCESS_DEF=$(FAST_LAYOUT_DIR)/final.def SPARE_ACCESS_DIR=build/spare_access_fast

# main resets in every cycle of a status transfer, at 8.138 ns
fast-status-reset: fast-sources
	$(MAKE) status-reset DESIGN_FILES="$(FAST_RTL_FILES)" STATUS_RESET_BENCH=$(FAST_DIR)/tb/foa_status_reset_tb.sv \
	  STATUS_RESET_DIR=build/status_reset_fast

# nothing between a 1024x64 SRAM's read pin and its capture flop
fast-sram-reads: fast-route
	python3 scripts/check_sram_reads.py $(FAST_LAYOUT_DIR)/final.v

# Landing checks of the grade, which CI runs beside the base's: its bench
# runs, its flow, its place in the chip, early sign-off on its placement,
# and layout sign-off, equivalence, clocks and spare pins on its routed
# layout.
FAST_CI_STEPS := fast-function fast-stagger fast-stagger-fault sequence-bench-grade fast-place fast-same-place \
  fast-same-place-fault fast-check-floorplan fast-signoff-early fast-route fast-signoff-layout fast-equiv \
  fast-clock-report fast-spare-access fast-spare-access-fault fast-sram-reads

.PHONY: fast-ci fast-status-reset fast-sram-reads
fast-ci:
	@passed=0; \
	for step in $(FAST_CI_STEPS); do \
	  $(MAKE) $$step || { echo "fast-ci: $$step failed, $$passed of $(words $(FAST_CI_STEPS)) steps passed"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; \
	echo "fast-ci: $$passed of $(words $(FAST_CI_STEPS)) steps passed"

# Sign-off of the grade and its project checks, which make signoff runs
# after the base's and the ECO's
FAST_CHECKS_DIR ?= build/checks_fast
FAST_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/fast

.PHONY: fast-handoff fast-signoff-run fast-checks fast-power

fast-handoff: fast-layout
	$(FAST_MAKE) handoff-set

fast-signoff-run: fast-layout fast-handoff
	signoff run signoff/foa_fast.toml -D fast_base=$(FAST_BASE_DIR) -D fast_layout=$(FAST_LAYOUT_DIR) \
	  --out $(FAST_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# power of the three workloads from the grade's own bench; the milliwatt
# targets of release 1.1 bind the 110.592 MHz grade only, so the grade's
# figures are printed beside them and the ratios are what it must meet
fast-power: fast-layout
	$(FAST_MAKE) power-ratios POWER_CONFIG=signoff/foa_fast.toml POWER_LAYOUT_VAR=fast_layout \
	  POWER_OUT=$(FAST_SIGNOFF_OUT)_power

fast-checks: fast-layout fast-handoff
	$(FAST_MAKE) unit-placement spare-coverage clock-report gated-share scan-shift power-sources-check \
	  check-views check-topmetal2 check-keepout density-check CHECKS_DIR=$(FAST_CHECKS_DIR) \
	  GATED_NETLIST=$(FAST_LAYOUT_DIR)/final.v SCAN_NETLIST=$(FAST_LAYOUT_DIR)/final.v
	$(FAST_MAKE) xstate DESIGN_FILES="$(FAST_RTL_FILES)" CHECKS_DIR=$(FAST_CHECKS_DIR)
	$(FAST_MAKE) xstate-netlist CHECKS_DIR=$(FAST_CHECKS_DIR) XSTATE_NETLIST=$(FAST_LAYOUT_DIR)/final.v \
	  XSTATE_DEFINES=+define+SCAN_OUT_FREE
	$(MAKE) fast-same-place fast-same-place-fault fast-check-floorplan fast-status-reset fast-sram-reads \
	  fast-bench fast-stagger fast-stagger-fault fast-spare-access fast-spare-access-fault fast-equiv
	$(MAKE) fast-power

# the kit's extra DRC rules on the grade's filled GDS, outside make signoff
.PHONY: fast-drc-extra
fast-drc-extra: fast-layout
	$(FAST_MAKE) drc-extra

# the grade's layout picture for the documents, a small copy of the routed layout
doc/layout_fast.png: fast-route
	$(FAST_MAKE) route-picture
	convert $(FAST_LAYOUT_DIR)/route.png -resize 600x -colors 24 PNG8:$@
