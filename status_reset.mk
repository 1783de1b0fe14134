# Main resets of the minimum length in every cycle of a status transfer, included after verify.mk
# and tests/checks.mk

STATUS_RESET_DIR ?= build/status_reset
STATUS_RESET_TIMEOUT ?= 900
STATUS_RESET_BENCH := tb/foa_status_reset_tb.sv

# STATUS_RESET_COMMIT=REV runs the bench on the RTL of that commit instead of the working tree
STATUS_RESET_COMMIT ?=

.PHONY: status-reset fault-status-reset

status-reset: design.json $(DESIGN_FILES) $(STATUS_RESET_BENCH)
	rm -rf $(STATUS_RESET_DIR)/rtl
	mkdir -p $(STATUS_RESET_DIR)/rtl
	for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(STATUS_RESET_DIR)/files.f
	if [ -z "$(STATUS_RESET_COMMIT)" ]; then \
	  for source in $(DESIGN_FILES); do echo "$$source"; done >> $(STATUS_RESET_DIR)/files.f; \
	else \
	  sources=$$(git show $(STATUS_RESET_COMMIT):design.json | \
	    python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))") || exit 1; \
	  for source in $$sources; do \
	    git show $(STATUS_RESET_COMMIT):$$source > $(STATUS_RESET_DIR)/rtl/$$(basename $$source) || exit 1; \
	    echo "$(STATUS_RESET_DIR)/rtl/$$(basename $$source)" >> $(STATUS_RESET_DIR)/files.f; \
	  done; \
	fi
	echo "$(STATUS_RESET_BENCH)" >> $(STATUS_RESET_DIR)/files.f
	timeout $(STATUS_RESET_TIMEOUT) $(call sim_four_state,foa_status_reset_tb,$(STATUS_RESET_DIR)/files.f) \
	  > $(STATUS_RESET_DIR)/status_reset.log 2>&1; \
	  $(call bench_verdict,$(STATUS_RESET_DIR)/status_reset.log,status-reset)

# The stale flag alone brings the snapshot up to date after a main reset when no clear follows it,
# so the case runs the first position with the channels turned off.
fault-status-reset: FAULT_MESSAGE = BENCH FAIL: p0.disabled.request+0: FRAMES0 keeps its value from before the reset
fault-status-reset: design.json $(DESIGN_FILES) $(STATUS_RESET_BENCH) tests/cases/checks/status_reset_stale.sed
	@mkdir -p $(FAULTS_DIR)/$@
	@sed -f tests/cases/checks/status_reset_stale.sed rtl/foa_regs_main.sv > $(FAULTS_DIR)/$@/foa_regs_main.sv
	@if cmp -s rtl/foa_regs_main.sv $(FAULTS_DIR)/$@/foa_regs_main.sv; then \
	  echo "$@: FAIL (the fault could not be planted, rtl/foa_regs_main.sv sets no stale flag in reset)"; exit 1; fi
	@for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(FAULTS_DIR)/$@/files.f
	@for source in $(patsubst rtl/foa_regs_main.sv,$(FAULTS_DIR)/$@/foa_regs_main.sv,$(DESIGN_FILES)) $(STATUS_RESET_BENCH); do \
	  echo "$$source"; done >> $(FAULTS_DIR)/$@/files.f
	@timeout $(STATUS_RESET_TIMEOUT) $(call sim_four_state,foa_status_reset_tb,$(FAULTS_DIR)/$@/files.f) \
	  +only=p0.disabled.request+0 > $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)
