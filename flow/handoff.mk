# Hand-off set of foa for chip integration, and the checks of its views

FINAL_ODB ?= $(BUILD_DIR)/7_eco.odb
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
VIEWS_FAULTS_DIR ?= $(BUILD_DIR)/views_faults

# Parasitics as sign-off extracts them: the kit's nominal rules, with the
# capacitance scaled by the spread of the kit's minimum and maximum rule sets.
HANDOFF_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_MAX_SCALE := 1.12
RC_MIN_SCALE := 0.88

# Views that integration reads first are committed under views/.
COMMITTED_VIEWS_DIR ?= views
COMMITTED_VIEWS := foa.lef foa_slow.lib foa_typ.lib foa_fast.lib foa_func.sdc foa_shift.sdc
HANDOFF_FILES := foa.gds $(COMMITTED_VIEWS) foa.v foa_pg.v foa_rcmax.spef foa_rcmin.spef
BLOCK_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# Model against the block's own timing, in ns. The Muroran-FOA
# specification derives it under Hand-off views.
LIBERTY_TOLERANCE := 0.005

export FINAL_ODB HANDOFF_DIR HANDOFF_RCX_RULES

.PHONY: handoff-set views-commit-set check-views check-lef check-liberty check-sdc check-liberty-repeat \
        check-views-faults liberty-points

# the set of one layout; make handoff builds those of both grades
handoff-set: $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/foa.gds: $(BUILD_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/foa.lef $(HANDOFF_DIR)/foa.v $(HANDOFF_DIR)/foa_pg.v $(HANDOFF_WORK)/foa_nominal.spef &: \
    $(FINAL_ODB) flow/views.tcl flow/extraction.tcl
	mkdir -p $(HANDOFF_WORK) $(LOGS)
	VIEW_STEP=layout $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/handoff_layout.log

# Only the header's unit changes, so every capacitance of the file scales.
$(HANDOFF_DIR)/foa_rcmax.spef: $(HANDOFF_WORK)/foa_nominal.spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_MAX_SCALE) PF/' $< > $@
	grep -q '^\*C_UNIT $(RC_MAX_SCALE) PF$$' $@

$(HANDOFF_DIR)/foa_rcmin.spef: $(HANDOFF_WORK)/foa_nominal.spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_MIN_SCALE) PF/' $< > $@
	grep -q '^\*C_UNIT $(RC_MIN_SCALE) PF$$' $@

HANDOFF_PARASITICS := $(HANDOFF_DIR)/foa_rcmax.spef $(HANDOFF_DIR)/foa_rcmin.spef $(HANDOFF_WORK)/foa_nominal.spef

# The functional constraints are the layout's own (SDC_FILE, and the base's
# file that a grade's SDC reads), and every layout shares the shift mode's.
HANDOFF_SDC_func = $(SDC_FILE)
HANDOFF_SDC_shift = constraints/foa_shift.sdc

$(HANDOFF_DIR)/foa_func.sdc: $(SDC_FILE) $(SDC_EXTRA)
$(HANDOFF_DIR)/foa_shift.sdc: constraints/foa_shift.sdc

$(HANDOFF_DIR)/foa_func.sdc $(HANDOFF_DIR)/foa_shift.sdc: $(HANDOFF_DIR)/foa_%.sdc: \
    constraints/foa_common.sdc $(FINAL_ODB) $(HANDOFF_PARASITICS) flow/views.tcl $(PNR_VIEWS_TCL)
	VIEW_STEP=constraints VIEW_MODE=$* VIEW_SDC=$(HANDOFF_SDC_$*) $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/handoff_sdc_$*.log
	$(call sdc_standalone,$@)

$(HANDOFF_DIR)/foa_slow.lib $(HANDOFF_DIR)/foa_typ.lib $(HANDOFF_DIR)/foa_fast.lib: $(HANDOFF_DIR)/foa_%.lib: \
    $(HANDOFF_DIR)/foa_func.sdc $(FINAL_ODB) $(HANDOFF_PARASITICS) flow/views.tcl $(PNR_VIEWS_TCL) \
    scripts/liberty_points.py scripts/check_liberty.py
	VIEW_STEP=model VIEW_CORNER=$* $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/handoff_model_$*.log

$(HANDOFF_WORK)/ports_slow.rpt $(HANDOFF_WORK)/ports_fast.rpt: $(HANDOFF_WORK)/ports_%.rpt: \
    $(HANDOFF_DIR)/foa_func.sdc $(FINAL_ODB) $(HANDOFF_PARASITICS) flow/views.tcl $(PNR_VIEWS_TCL)
	VIEW_STEP=ports VIEW_CORNER=$* $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/handoff_ports_$*.log

# The commit is marked dirty when tracked files differ from it.
$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	{ echo "foa hand-off set"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' dirty')"; \
	  echo "database $(notdir $(FINAL_ODB)) $$(sha256sum $(FINAL_ODB) | cut -d' ' -f1)"; \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES); } > $@.new
	mv $@.new $@
	cat $@

views-commit-set: $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS))
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $^ $(COMMITTED_VIEWS_DIR)/

# checks of the views

# A stand-alone SDC holds only resolved values: no sourced script, variable,
# expression or Tcl control command. Braced names are taken out first, since
# the netlist's names may hold a dollar sign.
sdc_standalone = if sed 's/{[^}]*}/{}/g' $(1) | grep -nE '^\s*(source|set|proc|if|foreach)\s|\$$|\[expr|mean_arrival|\[info '; then \
  echo "$(1): not stand-alone, the lines above need a script or a variable"; exit 1; fi; \
  echo "$(1): stand-alone"

check-views: check-lef check-liberty check-sdc check-liberty-repeat

LEF_CHECK_ARGS = --def $(BUILD_DIR)/final.def --gds $(HANDOFF_DIR)/foa.gds --map $(KIT_VIEWS)/sg13g2.map \
  --keepout $(KEEPOUT_SIZE) --layers $(BLOCK_LAYERS) --supply-layer TopMetal1 --chip-layer TopMetal2

check-lef: $(HANDOFF_DIR)/foa.lef $(HANDOFF_DIR)/foa.gds $(BUILD_DIR)/final.def scripts/check_lef.py
	$(PYTHON_EXE) scripts/check_lef.py --lef $(HANDOFF_DIR)/foa.lef $(LEF_CHECK_ARGS)

# Each model against the port timing of the same database and constraints
liberty_check_args = --report $(HANDOFF_WORK)/ports_$(1).rpt --sdc $(HANDOFF_DIR)/foa_func.sdc \
  --tolerance $(LIBERTY_TOLERANCE)

check-liberty: $(foreach corner,slow fast,$(HANDOFF_DIR)/foa_$(corner).lib $(HANDOFF_WORK)/ports_$(corner).rpt) \
    scripts/check_liberty.py
	python3 scripts/check_liberty.py --liberty $(HANDOFF_DIR)/foa_slow.lib $(call liberty_check_args,slow)
	python3 scripts/check_liberty.py --liberty $(HANDOFF_DIR)/foa_fast.lib $(call liberty_check_args,fast)

# The slow model's clock-to-output tables against the block at their own
# points, for the worst ports of each clock by the check
LIBERTY_POINT_PORTS ?= 4
LIBERTY_POINTS_ARGS = --liberty $(HANDOFF_DIR)/foa_slow.lib --report $(HANDOFF_WORK)/ports_slow.rpt \
  --sdc $(HANDOFF_DIR)/foa_func.sdc

liberty-points: $(HANDOFF_WORK)/liberty_points.txt

$(HANDOFF_WORK)/liberty_points.txt: $(HANDOFF_DIR)/foa_slow.lib $(HANDOFF_WORK)/ports_slow.rpt $(HANDOFF_DIR)/foa_func.sdc \
    scripts/liberty_points.py scripts/check_liberty.py
	python3 scripts/liberty_points.py $(LIBERTY_POINTS_ARGS) \
	  --worst $(LIBERTY_POINT_PORTS) --plan $(HANDOFF_WORK)/liberty_points_slow.in
	VIEW_STEP=points VIEW_CORNER=slow $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/handoff_points_slow.log
	python3 scripts/liberty_points.py $(LIBERTY_POINTS_ARGS) \
	  --worst $(LIBERTY_POINT_PORTS) --measured $(HANDOFF_WORK)/liberty_points_slow.out > $@
	cat $@

check-sdc: $(HANDOFF_DIR)/foa_func.sdc $(HANDOFF_DIR)/foa_shift.sdc
	$(call sdc_standalone,$(HANDOFF_DIR)/foa_func.sdc)
	$(call sdc_standalone,$(HANDOFF_DIR)/foa_shift.sdc)

# Each model is written once more in a session of its own and must come out
# byte for byte the same.
check-liberty-repeat: $(HANDOFF_DIR)/foa_slow.lib $(HANDOFF_DIR)/foa_typ.lib $(HANDOFF_DIR)/foa_fast.lib
	mkdir -p $(HANDOFF_WORK)/repeat
	for corner in slow typ fast; do \
	  VIEW_STEP=model VIEW_CORNER=$$corner MODEL_DIR=$(HANDOFF_WORK)/repeat \
	    $(PNR) flow/views.tcl > $(LOGS)/handoff_repeat_$$corner.log 2>&1 || exit 1; \
	  cmp $(HANDOFF_DIR)/foa_$$corner.lib $(HANDOFF_WORK)/repeat/foa_$$corner.lib || exit 1; \
	  echo "foa_$$corner.lib: the same when written again"; \
	done

# Every check must fail on a damaged view, with its own message.
VIEWS_FAULT_CASES := tests/cases/checks/views

expect_failure = if ( $(1) ) > $(VIEWS_FAULTS_DIR)/$(2).log 2>&1; then \
  echo "$(2): the check passed a damaged view"; exit 1; fi; \
  if ! grep -q "$(3)" $(VIEWS_FAULTS_DIR)/$(2).log; then \
  cat $(VIEWS_FAULTS_DIR)/$(2).log; echo "$(2): failed, but without '$(3)'"; exit 1; fi; \
  echo "$(2): fails as it should ($(3))"

check-views-faults: $(HANDOFF_DIR)/foa.lef $(HANDOFF_DIR)/foa_slow.lib $(HANDOFF_WORK)/ports_slow.rpt \
    $(HANDOFF_DIR)/foa.gds $(BUILD_DIR)/final.def
	mkdir -p $(VIEWS_FAULTS_DIR)
	python3 $(VIEWS_FAULT_CASES)/lef_moved_pin.py $(HANDOFF_DIR)/foa.lef $(VIEWS_FAULTS_DIR)/moved_pin.lef
	$(call expect_failure,$(PYTHON_EXE) scripts/check_lef.py --lef $(VIEWS_FAULTS_DIR)/moved_pin.lef $(LEF_CHECK_ARGS),lef_moved_pin,smp_valid: LEF shape)
	python3 $(VIEWS_FAULT_CASES)/lef_chip_layer.py $(HANDOFF_DIR)/foa.lef $(VIEWS_FAULTS_DIR)/chip_layer.lef
	$(call expect_failure,$(PYTHON_EXE) scripts/check_lef.py --lef $(VIEWS_FAULTS_DIR)/chip_layer.lef $(LEF_CHECK_ARGS),lef_chip_layer,TopMetal2 in the LEF)
	python3 $(VIEWS_FAULT_CASES)/lef_open_keepout.py $(HANDOFF_DIR)/foa.lef $(VIEWS_FAULTS_DIR)/open_keepout.lef
	$(call expect_failure,$(PYTHON_EXE) scripts/check_lef.py --lef $(VIEWS_FAULTS_DIR)/open_keepout.lef $(LEF_CHECK_ARGS),lef_open_keepout,keep-out not covered on Metal3)
	python3 $(VIEWS_FAULT_CASES)/liberty_late_setup.py $(HANDOFF_DIR)/foa_slow.lib $(VIEWS_FAULTS_DIR)/late_setup.lib
	$(call expect_failure,python3 scripts/check_liberty.py --liberty $(VIEWS_FAULTS_DIR)/late_setup.lib $(call liberty_check_args,slow),liberty_late_setup,smp_valid setup)
	python3 $(VIEWS_FAULT_CASES)/liberty_dropped_arc.py $(HANDOFF_DIR)/foa_slow.lib $(VIEWS_FAULTS_DIR)/dropped_arc.lib
	$(call expect_failure,python3 scripts/check_liberty.py --liberty $(VIEWS_FAULTS_DIR)/dropped_arc.lib $(call liberty_check_args,slow),liberty_dropped_arc,res_valid clock-to-output: no arc)
	$(call expect_failure,cmp $(HANDOFF_DIR)/foa_slow.lib $(VIEWS_FAULTS_DIR)/late_setup.lib,liberty_repeat_differs,differ)
	$(call expect_failure,$(call sdc_standalone,$(VIEWS_FAULT_CASES)/sourced.sdc),sdc_sourced,not stand-alone)
