# Address error interrupt: patched copies of the RTL and testbench, and their bench runs,
# included after verify.mk and tests/checks.mk

ECO_DIR ?= build/eco
ECO_PATCHES := eco/address_error/rtl.patch eco/address_error/bench.patch eco/address_error/status_reset.patch
ECO_CASES := tests/cases/eco/address_error.hex
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
ECO_BENCH_FILES := $(ECO_DIR)/tb/foa_tb_source.sv $(ECO_DIR)/tb/foa_tb_checker.sv $(ECO_DIR)/tb/foa_tb.sv
ECO_BENCH_TIMEOUT ?= 900

.PHONY: eco-sources eco-bench eco-bench-fault

eco-sources: $(ECO_DIR)/patched

# A patch that needs an offset or fuzz, or leaves a reject, stops the build.
$(ECO_DIR)/patched: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  log=$(ECO_DIR)/$$(basename $$patch .patch)_patch.log; \
	  patch -d $(ECO_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    > $$log 2>&1; status=$$?; cat $$log; \
	  if [ $$status -ne 0 ] || grep -q 'offset\|fuzz' $$log; then \
	    echo "eco-sources: FAIL ($$patch does not apply cleanly)"; exit 1; \
	  fi; \
	done
	touch $@

# the address error run alone, four-state, on the patched RTL
eco-bench: $(ECO_DIR)/patched $(ECO_CASES)
	for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(ECO_DIR)/bench.f
	for source in $(ECO_RTL_FILES) $(ECO_BENCH_FILES); do echo "$$source"; done >> $(ECO_DIR)/bench.f
	timeout $(ECO_BENCH_TIMEOUT) $(call sim_four_state,foa_tb,$(ECO_DIR)/bench.f) +test=address_error \
	  > $(ECO_DIR)/bench.log 2>&1; \
	  $(call bench_verdict,$(ECO_DIR)/bench.log,eco-bench)

# The same run on the frozen RTL must end with its own failure verdict and fail on the flag, not
# only on the ID version. The bench exits 0 either way, so the log is read instead of the status.
eco-bench-fault: FAULT_MESSAGE = BENCH FAIL: address error: reg_irq low with the reg_ack of a write to unused address 3c
eco-bench-fault: $(ECO_DIR)/patched $(ECO_CASES) design.json $(DESIGN_FILES)
	@mkdir -p $(FAULTS_DIR)/$@
	@for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(FAULTS_DIR)/$@/files.f
	@for source in $(DESIGN_FILES) $(ECO_BENCH_FILES); do echo "$$source"; done >> $(FAULTS_DIR)/$@/files.f
	@timeout $(ECO_BENCH_TIMEOUT) $(call sim_four_state,foa_tb,$(FAULTS_DIR)/$@/files.f) +test=address_error \
	  > $(FAULTS_DIR)/$@/check.log 2>&1; \
	log=$(FAULTS_DIR)/$@/check.log; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL: [0-9]* errors in run address_error' $$log; then \
	  echo "$@: FAIL (the run passed or did not finish, log $$log)"; exit 1; fi; \
	if ! grep -qF -- "$(FAULT_MESSAGE)" $$log; then \
	  echo "$@: FAIL (the run failed without \"$(FAULT_MESSAGE)\", log $$log)"; exit 1; fi; \
	echo "$@: PASS (\"$(FAULT_MESSAGE)\")"
