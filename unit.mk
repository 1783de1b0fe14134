# Unit testbenches on the RTL, included by the Makefile

UNIT_DIR ?= build/unit
UNIT_TIMEOUT ?= 1200
UNIT_CASES := tests/cases/unit

# runs: the bench under tb/unit and its plusargs
UNIT_RUNS := averager-main averager-long band decimator decimator-held engine framebuf output regs scheduler

unit_bench_averager-main := foa_averager_tb
unit_args_averager-main := +vectors=$(UNIT_CASES)/averager/averager_main.txt
unit_bench_averager-long := foa_averager_tb
unit_args_averager-long := +vectors=$(UNIT_CASES)/averager/averager_long.txt
unit_bench_band := foa_band_tb
unit_args_band := +vectors=$(UNIT_CASES)/band/band_frames.txt
unit_bench_decimator := foa_decimator_tb
unit_args_decimator := +dir=$(UNIT_CASES)/decimator
# Seed 11 holds a stage 4 write long enough for line 31's job to wait while another
# job ends. Of seeds 2 to 25 only this one catches a pending flag that any finished
# job clears (fault-unit-decimator).
unit_bench_decimator-held := foa_decimator_tb
unit_args_decimator-held := +dir=$(UNIT_CASES)/decimator +seed=11
unit_bench_engine := foa_engine_tb
unit_args_engine := +vectors=$(UNIT_CASES)/engine/engine_frames.txt
unit_bench_framebuf := foa_framebuf_tb
unit_bench_output := foa_output_tb
unit_bench_regs := foa_regs_tb
unit_bench_scheduler := foa_scheduler_tb

UNIT_TARGETS := $(addprefix unit-,$(UNIT_RUNS))

.PHONY: unit-bench unit-bench-faults fault-unit-regs fault-unit-decimator $(UNIT_TARGETS)

# Every run reports, and the target fails when any of them fails.
unit-bench:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j 2 $(UNIT_TARGETS) || \
	  { echo "unit-bench: FAIL"; exit 1; }
	@echo "unit-bench: PASS, $(words $(UNIT_TARGETS)) runs"

# file list: the kit's models, the RTL in design order, then the bench
$(UNIT_TARGETS): unit-%: design.json $(DESIGN_FILES)
	@mkdir -p $(UNIT_DIR)/$*
	@for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(UNIT_DIR)/$*/files.f
	@for source in $(DESIGN_FILES) tb/unit/$(unit_bench_$*).sv; do echo "$$source"; done >> $(UNIT_DIR)/$*/files.f
	@timeout $(UNIT_TIMEOUT) $(call sim_four_state,$(unit_bench_$*),$(UNIT_DIR)/$*/files.f) $(unit_args_$*) \
	  > $(UNIT_DIR)/$*/bench.log 2>&1; \
	  $(call bench_verdict,$(UNIT_DIR)/$*/bench.log,$@)

# The register run on a status compare that leaves out the clearing flags. The fault
# shows only in the bench's clearing-only case, because every other case also
# changes a count.
fault-unit-regs: FAULT_MESSAGE = STATUS after a change of the clearing flags alone: address 24 read
fault-unit-regs: design.json $(DESIGN_FILES) tb/unit/foa_regs_tb.sv $(UNIT_CASES)/regs_compare_without_clearing.sed
	@mkdir -p $(FAULTS_DIR)/$@
	@sed -f $(UNIT_CASES)/regs_compare_without_clearing.sed rtl/foa_regs.sv > $(FAULTS_DIR)/$@/foa_regs.sv
	@if cmp -s rtl/foa_regs.sv $(FAULTS_DIR)/$@/foa_regs.sv; then \
	  echo "$@: FAIL (the fault could not be planted, rtl/foa_regs.sv has no clearing term in its compare)"; exit 1; fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-regs UNIT_DIR=$(FAULTS_DIR)/$@ \
	  DESIGN_FILES="$(patsubst rtl/foa_regs.sv,$(FAULTS_DIR)/$@/foa_regs.sv,$(DESIGN_FILES))" \
	  > $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

# Line 31's pending flag cleared by any finished job, from the mutant patches. Only
# the held decimator run loses the stage 4 sample that this costs.
fault-unit-decimator: FAULT_MESSAGE = : stage 4 channel 3: sample
fault-unit-decimator: design.json $(DESIGN_FILES) tb/unit/foa_decimator_tb.sv tests/cases/mutants/m091_lines_done_line31.patch
	@mkdir -p $(FAULTS_DIR)/$@
	@patch -s -p1 -o - rtl/foa_decimator_lines.sv < tests/cases/mutants/m091_lines_done_line31.patch \
	  > $(FAULTS_DIR)/$@/foa_decimator_lines.sv 2> $(FAULTS_DIR)/$@/check.log || $(fault_unplanted)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-decimator-held UNIT_DIR=$(FAULTS_DIR)/$@ \
	  DESIGN_FILES="$(patsubst rtl/foa_decimator_lines.sv,$(FAULTS_DIR)/$@/foa_decimator_lines.sv,$(DESIGN_FILES))" \
	  > $(FAULTS_DIR)/$@/check.log 2>&1; \
	  status=$$?; grep '^ERROR' $(FAULTS_DIR)/$@/decimator-held/bench.log >> $(FAULTS_DIR)/$@/check.log; \
	  (exit $$status); $(fault_verdict)

unit-bench-faults:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k fault-unit-regs fault-unit-decimator
