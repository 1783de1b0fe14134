# Worst path of each path class on the final layout, included by the Makefile

# Another layout is given as PATHS_ODB, never as FINAL_ODB, which names the
# target of the flow's own ECO step.
FINAL_ODB ?= $(BUILD_DIR)/7_eco.odb
PATHS_ODB ?= $(FINAL_ODB)
PATHS_DIR ?= $(BUILD_DIR)/paths
PATHS_FUNC_SDC ?= $(SDC_FILE)
PATHS_SHIFT_SDC ?= constraints/foa_shift.sdc

# Sign-off extracts once and scales all capacitance for its max and min RC
# corners, by these factors as its SPEF headers show. Either SPEF can be
# given instead, such as sign-off's own of the same layout.
PATHS_SLOW_CAP := 1.12
PATHS_FAST_CAP := 0.88
PATHS_SLOW_SPEF ?= $(PATHS_DIR)/slow.spef
PATHS_FAST_SPEF ?= $(PATHS_DIR)/fast.spef

# Before detailed routing the wires are estimated, from the placement
# (with ideal clocks) or from the global route.
PATHS_ESTIMATE ?=
PATHS_PARASITICS = $(if $(PATHS_ESTIMATE),,$(PATHS_SLOW_SPEF) $(PATHS_FAST_SPEF))

PATHS_SESSIONS := func_slow func_fast shift_slow shift_fast
PATHS_SCRIPT := flow/path_classes.tcl

export PATHS_ODB PATHS_DIR

.PHONY: path-classes path-classes-placed path-classes-global

path-classes: $(PATHS_DIR)/path_classes.rpt

$(PATHS_DIR)/extracted.spef: $(PATHS_ODB) $(PATHS_SCRIPT) flow/extraction.tcl
	mkdir -p $(PATHS_DIR)
	PATH_STEP=extract $(PNR) $(PATHS_SCRIPT) 2>&1 | tee $(PATHS_DIR)/extract.log

$(PATHS_DIR)/slow.spef: $(PATHS_DIR)/extracted.spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $(PATHS_SLOW_CAP) PF/' $< > $@

$(PATHS_DIR)/fast.spef: $(PATHS_DIR)/extracted.spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $(PATHS_FAST_CAP) PF/' $< > $@

# one session a mode and corner, each with that corner's libraries alone
$(PATHS_SESSIONS:%=$(PATHS_DIR)/%.tsv): $(PATHS_DIR)/%.tsv: $(PATHS_ODB) $(PATHS_PARASITICS) \
    $(PATHS_FUNC_SDC) $(PATHS_SHIFT_SDC) constraints/foa_common.sdc $(PATHS_SCRIPT)
	mkdir -p $(PATHS_DIR)
	PATH_STEP=report \
	PATH_MODE=$(word 1,$(subst _, ,$*)) \
	PATH_CORNER=$(word 2,$(subst _, ,$*)) \
	PATH_SDC=$(if $(filter func_%,$*),$(PATHS_FUNC_SDC),$(PATHS_SHIFT_SDC)) \
	PATH_SPEF=$(if $(PATHS_ESTIMATE),$(PATHS_ESTIMATE),$(if $(filter %_slow,$*),$(PATHS_SLOW_SPEF),$(PATHS_FAST_SPEF))) \
	  $(PNR) $(PATHS_SCRIPT) 2>&1 | tee $(PATHS_DIR)/$*.log

$(PATHS_DIR)/path_classes.rpt: $(PATHS_SESSIONS:%=$(PATHS_DIR)/%.tsv)
	PATH_STEP=table tclsh $(PATHS_SCRIPT) 2>&1 | tee $(PATHS_DIR)/table.log

path-classes-placed:
	$(MAKE) path-classes PATHS_ESTIMATE=placement PATHS_ODB=$(BUILD_DIR)/3_3_detail_place.odb \
	  PATHS_DIR=$(BUILD_DIR)/paths_placed

path-classes-global:
	$(MAKE) path-classes PATHS_ESTIMATE=global_routing PATHS_ODB=$(BUILD_DIR)/5_1_global_route.odb \
	  PATHS_DIR=$(BUILD_DIR)/paths_global
