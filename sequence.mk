# Sequence testbench runs on the RTL and on the 122.88 MHz grade's sources, included after fast.mk

SEQUENCE_DIR ?= build/sequence
SEQUENCE_GRADE_DIR ?= $(FAST_DIR)/sequence
SEQUENCE_TIMEOUT ?= 900
SEQUENCE_JOBS ?= 2
SEQUENCE_RUNS := enable_phase_spread enable_phase_bunched enable_phase_directed enable_phase_clear_edge \
  enable_phase_rated enable_phase_chain enable_phase_chain_rated reenable_in_record disable_in_record stall_order \
  reenable_while_held chain_hold chain_hold_one_engine chain_hold_long chain_hold_overload
SEQUENCE_BENCH := tb/foa_tb_source.sv tb/foa_tb_checker.sv tb/foa_sequence_tb.sv
FAST_CADENCE := 2400

SEQUENCE_TARGETS := $(addprefix sequence-,$(SEQUENCE_RUNS))
SEQUENCE_GRADE_TARGETS := $(addprefix sequence-grade-,$(SEQUENCE_RUNS))

# runs whose case is made for a block with one engine
SEQUENCE_ONE_ENGINE_RUNS := chain_hold_one_engine
SEQUENCE_DEFINES ?=
$(addprefix sequence-,$(SEQUENCE_ONE_ENGINE_RUNS)) $(addprefix sequence-grade-,$(SEQUENCE_ONE_ENGINE_RUNS)): \
  SEQUENCE_DEFINES = +define+SEQUENCE_ENGINES=1

.PHONY: sequence-bench sequence-bench-grade $(SEQUENCE_TARGETS) $(SEQUENCE_GRADE_TARGETS)

# Every run reports, and the target fails when any of them fails. Each run
# takes two simulator threads.
sequence-bench:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(SEQUENCE_JOBS) $(SEQUENCE_TARGETS) || \
	  { echo "sequence-bench: FAIL"; exit 1; }
	@echo "sequence-bench: PASS, $(words $(SEQUENCE_TARGETS)) runs"

sequence-bench-grade: $(FAST_DIR)/patched
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(SEQUENCE_JOBS) $(SEQUENCE_GRADE_TARGETS) || \
	  { echo "sequence-bench-grade: FAIL"; exit 1; }
	@echo "sequence-bench-grade: PASS, $(words $(SEQUENCE_GRADE_TARGETS)) runs"

$(SEQUENCE_TARGETS): sequence-%: design.json $(DESIGN_FILES) $(SEQUENCE_BENCH) tests/cases/bench/%.hex
	@mkdir -p $(SEQUENCE_DIR)
	@for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(SEQUENCE_DIR)/$*.f
	@for define in $(SEQUENCE_DEFINES); do echo "$$define"; done >> $(SEQUENCE_DIR)/$*.f
	@for source in $(DESIGN_FILES) $(SEQUENCE_BENCH); do echo "$$source"; done >> $(SEQUENCE_DIR)/$*.f
	@timeout $(SEQUENCE_TIMEOUT) $(call sim_four_state,foa_sequence_tb,$(SEQUENCE_DIR)/$*.f) +test=$* \
	  > $(SEQUENCE_DIR)/$*.log 2>&1; \
	  $(call bench_verdict,$(SEQUENCE_DIR)/$*.log,$@)

# the grade's RTL and its patched source and checker, which read tests/cases/fast
$(SEQUENCE_GRADE_TARGETS): sequence-grade-%: $(FAST_DIR)/patched design_fast.json tests/cases/fast/%.hex
	@mkdir -p $(SEQUENCE_GRADE_DIR)
	@for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(SEQUENCE_GRADE_DIR)/$*.f
	@for define in $(SEQUENCE_DEFINES); do echo "$$define"; done >> $(SEQUENCE_GRADE_DIR)/$*.f
	@for source in $$(python3 -c "import json; print(' '.join(json.load(open('design_fast.json'))['files']))") \
	  $(addprefix $(FAST_DIR)/,$(SEQUENCE_BENCH)); do echo "$$source"; done >> $(SEQUENCE_GRADE_DIR)/$*.f
	@timeout $(SEQUENCE_TIMEOUT) $(call sim_four_state,foa_sequence_tb,$(SEQUENCE_GRADE_DIR)/$*.f) +test=$* \
	  +cases=tests/cases/fast/ +period=$(FAST_CADENCE) +period_ns=$(FAST_PERIOD_NS) \
	  > $(SEQUENCE_GRADE_DIR)/$*.log 2>&1; \
	  $(call bench_verdict,$(SEQUENCE_GRADE_DIR)/$*.log,$@)
