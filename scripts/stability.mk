# Unit placement on three netlists through global route, included by the Makefile
#
# The released RTL of 1.1, the working RTL, and the working RTL with an
# ECO-sized change in the averager (a constant in the record header) each
# go through synthesis and the flow up to global route in a folder of their
# own, and the unit placement check runs on each.

STABILITY_DIR ?= build/stability
STABILITY_BASE ?= 0dedb4b
STABILITY_PATCH := tests/cases/stability/averager_header.patch
STABILITY_RUNS := release_1_1 working averager_change

.PHONY: stability $(addprefix stability-,$(STABILITY_RUNS))

stability: $(addprefix stability-,$(STABILITY_RUNS))
	@for run in $(STABILITY_RUNS); do \
	  echo "$$run: $$(tr '\n' ' ' < $(STABILITY_DIR)/$$run/reports/global_route_slack.rpt)"; \
	  grep 'GRT-9038' $(STABILITY_DIR)/$$run/logs/5_1_global_route.log | tail -1; \
	done

# the RTL of each run, copied to its folder
$(STABILITY_DIR)/release_1_1/rtl.stamp:
	rm -rf $(dir $@)rtl && mkdir -p $(dir $@)rtl
	for file in $$(git ls-tree --name-only $(STABILITY_BASE) rtl/); do \
	  git show $(STABILITY_BASE):$$file > $(dir $@)$$file || exit 1; \
	done
	touch $@

$(STABILITY_DIR)/working/rtl.stamp: $(RTL_FILES)
	rm -rf $(dir $@)rtl && mkdir -p $(dir $@)rtl
	cp $(RTL_FILES) $(dir $@)rtl/
	touch $@

$(STABILITY_DIR)/averager_change/rtl.stamp: $(RTL_FILES) $(STABILITY_PATCH)
	rm -rf $(dir $@)rtl && mkdir -p $(dir $@)rtl
	cp $(RTL_FILES) $(dir $@)rtl/
	patch -d $(dir $@) -p1 < $(STABILITY_PATCH)
	touch $@

# The copies are found when the recipe runs, after the stamp is made.
STABILITY_RTL = $(wildcard $(STABILITY_DIR)/$*/rtl/*_pkg.sv) \
  $(filter-out %_pkg.sv,$(wildcard $(STABILITY_DIR)/$*/rtl/*.sv))

$(addprefix stability-,$(STABILITY_RUNS)): stability-%: $(STABILITY_DIR)/%/rtl.stamp
	$(MAKE) --no-print-directory $(STABILITY_DIR)/$*/5_1_global_route.odb BUILD_DIR=$(STABILITY_DIR)/$* \
	  RTL_FILES="$(STABILITY_RTL)"
	$(MAKE) --no-print-directory unit-placement BUILD_DIR=$(STABILITY_DIR)/$* \
	  RTL_FILES="$(STABILITY_RTL)"
	$(MAKE) --no-print-directory unit-picture BUILD_DIR=$(STABILITY_DIR)/$* \
	  RTL_FILES="$(STABILITY_RTL)"
