# Planted faults for the project's own checks, included by the Makefile after verify.mk

FAULTS_DIR ?= build/checks_faults
FAULT_INPUTS := tests/cases/checks

# Each case passes only when its check exits non-zero and prints the message
# that names the planted fault. A check that passes, or fails on something
# else, fails the case.
fault_verdict = status=$$?; log=$(FAULTS_DIR)/$@/check.log; \
  if [ $$status -eq 0 ]; then echo "$@: FAIL (the check passed, log $$log)"; exit 1; fi; \
  if ! grep -qF -- "$(FAULT_MESSAGE)" $$log; then \
    echo "$@: FAIL (exit $$status without \"$(FAULT_MESSAGE)\", log $$log)"; exit 1; \
  fi; \
  echo "$@: PASS (exit $$status, \"$(FAULT_MESSAGE)\")"

fault_unplanted = { echo "$@: FAIL (the fault could not be planted, log $(FAULTS_DIR)/$@/check.log)"; exit 1; }

FAULT_CASES := fault-floorplan-pin fault-floorplan-sram fault-floorplan-arrangement \
  fault-clock-skew fault-clock-early fault-clock-pending-stale fault-clock-pending-early fault-gated-share fault-gated-tied fault-scan-broken fault-scan-swapped \
  fault-power-ratios fault-power-sources fault-xstate fault-xstate-netlist fault-sram-reads \
  fault-status-reset

.PHONY: check-faults check-faults-fast $(FAULT_CASES)

# Every case takes seconds, so CI runs the whole list too. The cases run with
# -k so that each one reports.
check-faults check-faults-fast:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(FAULT_CASES)

# floorplan and scan targets of the placed layout
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(FAULTS_DIR)/$@/3_3_detail_place.def \
  --floorplan $(BUILD_DIR)/2_1_floorplan.def --config flow/config.mk \
  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

fault-floorplan-pin: FAULT_MESSAGE = FAIL: sample pins on the south edge east of the keep-out (wrong: ['smp_valid'])
fault-floorplan-pin: $(BUILD_DIR)/3_3_detail_place.odb $(FAULT_INPUTS)/floorplan_moved_pin.py scripts/check_floorplan.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/floorplan_moved_pin.py $(BUILD_DIR)/3_3_detail_place.def \
	  $(FAULTS_DIR)/$@/3_3_detail_place.def > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@$(FLOORPLAN_CHECK) >> $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

fault-floorplan-sram: FAULT_MESSAGE = FAIL: SRAMs side by side leave channels of at least 60 um
fault-floorplan-sram: $(BUILD_DIR)/3_3_detail_place.odb $(FAULT_INPUTS)/floorplan_moved_sram.py scripts/check_floorplan.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/floorplan_moved_sram.py $(BUILD_DIR)/3_3_detail_place.def \
	  $(FAULTS_DIR)/$@/3_3_detail_place.def > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@$(FLOORPLAN_CHECK) >> $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

fault-floorplan-arrangement: FAULT_MESSAGE = FAIL: frame buffers and banks in the plan's arrangement (north strip holds
fault-floorplan-arrangement: $(BUILD_DIR)/3_3_detail_place.odb $(FAULT_INPUTS)/floorplan_swapped_srams.py scripts/check_floorplan.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/floorplan_swapped_srams.py $(BUILD_DIR)/3_3_detail_place.def \
	  $(FAULTS_DIR)/$@/3_3_detail_place.def > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@$(FLOORPLAN_CHECK) >> $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

# clock tree limits, on a sink report written by hand
fault-clock-skew: FAULT_MESSAGE = FAIL clk at slow: skew 0.600 ns over
fault-clock-skew: $(FAULT_INPUTS)/clock_skew.tsv scripts/clock_report.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 scripts/clock_report.py $(FAULT_INPUTS)/clock_skew.tsv \
	  --skew $(CLOCK_SKEW_LIMIT) --macro $(CLOCK_MACRO_LIMIT) \
	  --latency $(CLOCK_LATENCY_LIMIT) --slew $(CLOCK_SLEW_LIMIT) > $(FAULTS_DIR)/$@/check.log 2>&1; \
	  $(fault_verdict)

# Early SRAM clocks, written by hand: the stage 0 frame buffer leads its
# capture flops as planned, the history SRAM does not lead them at all.
fault-clock-early: FAULT_MESSAGE = FAIL clk at slow: early SRAM clock u_history.u_history_sram.u_macro/A_CLK leads its capture flops by 0.000 ns, outside
fault-clock-early: $(FAULT_INPUTS)/clock_early.tsv $(FAULT_INPUTS)/clock_early_sinks.tsv scripts/clock_report.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 scripts/clock_report.py $(FAULT_INPUTS)/clock_early.tsv \
	  --skew $(CLOCK_SKEW_LIMIT) --macro $(CLOCK_MACRO_LIMIT) --latency $(CLOCK_LATENCY_LIMIT) --slew $(CLOCK_SLEW_LIMIT) \
	  --early-sinks $(FAULT_INPUTS)/clock_early_sinks.tsv --early-min $(FAST_EARLY_MIN) --early-max $(FAST_EARLY_MAX) \
	  > $(FAULTS_DIR)/$@/check.log 2>&1; \
	  $(fault_verdict)

# A spread listed as open in a pending list: the row must fail where the
# spread meets its limit, and it must not cover an early SRAM's lead.
fault-clock-pending-stale: FAULT_MESSAGE = lists the clock spread under clock_spread_planted, but every spread meets its limit
fault-clock-pending-stale: $(FAULT_INPUTS)/clock_early.tsv $(FAULT_INPUTS)/clock_pending scripts/clock_report.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 scripts/clock_report.py $(FAULT_INPUTS)/clock_early.tsv \
	  --skew $(CLOCK_SKEW_LIMIT) --macro $(CLOCK_MACRO_LIMIT) --latency $(CLOCK_LATENCY_LIMIT) --slew $(CLOCK_SLEW_LIMIT) \
	  --pending $(FAULT_INPUTS)/clock_pending --pending-key clock_spread_planted > $(FAULTS_DIR)/$@/check.log 2>&1; \
	  $(fault_verdict)

fault-clock-pending-early: FAULT_MESSAGE = FAIL clk at slow: early SRAM clock u_history.u_history_sram.u_macro/A_CLK leads its capture flops by 0.000 ns, outside
fault-clock-pending-early: $(FAULT_INPUTS)/clock_skew.tsv $(FAULT_INPUTS)/clock_early_sinks.tsv $(FAULT_INPUTS)/clock_pending \
    scripts/clock_report.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 scripts/clock_report.py $(FAULT_INPUTS)/clock_skew.tsv \
	  --skew $(CLOCK_SKEW_LIMIT) --macro $(CLOCK_MACRO_LIMIT) --latency $(CLOCK_LATENCY_LIMIT) --slew $(CLOCK_SLEW_LIMIT) \
	  --early-sinks $(FAULT_INPUTS)/clock_early_sinks.tsv --early-min $(FAST_EARLY_MIN) --early-max $(FAST_EARLY_MAX) \
	  --pending $(FAULT_INPUTS)/clock_pending --pending-key clock_spread_planted > $(FAULTS_DIR)/$@/check.log 2>&1; \
	  $(fault_verdict)

# clock gates, with the averager's flops taken off them, then with every gate tied on
fault-gated-share: FAULT_MESSAGE = gated_share: FAIL,
fault-gated-share: $(GATED_NETLIST) $(FAULT_INPUTS)/gated_averager_ungated.py scripts/gated_share.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/gated_averager_ungated.py $(GATED_NETLIST) $(FAULTS_DIR)/$@/netlist.v \
	  > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@python3 scripts/gated_share.py $(FAULTS_DIR)/$@/netlist.v >> $(FAULTS_DIR)/$@/check.log 2>&1; \
	  $(fault_verdict)

fault-gated-tied: FAULT_MESSAGE = gated_share: FAIL, 0.00% of flops are gated
fault-gated-tied: $(GATED_NETLIST) $(FAULT_INPUTS)/gated_tied_on.py scripts/gated_share.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/gated_tied_on.py $(GATED_NETLIST) $(FAULTS_DIR)/$@/netlist.v \
	  > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@python3 scripts/gated_share.py $(FAULTS_DIR)/$@/netlist.v >> $(FAULTS_DIR)/$@/check.log 2>&1; \
	  $(fault_verdict)

# scan shift through the routed netlist
SCAN_FAULT_NETLIST := $(BUILD_DIR)/final.v

SCAN_FAULT_CHECK = python3 scripts/scan_shift.py $(FAULTS_DIR)/$@/final.v $(SCAN_REPORT) --out $(FAULTS_DIR)/$@/bench \
  --models "$(KIT_MODELS)" --library-option="$(sim_library)" \
  --simulate "timeout $(CHECK_TIMEOUT) $(call sim_four_state,foa_scan_shift_tb,$(FAULTS_DIR)/$@/bench/files.f)"

fault-scan-broken: FAULT_MESSAGE = BENCH FAIL: chain 2 returns the pattern at no fixed length
fault-scan-broken: $(SCAN_FAULT_NETLIST) $(SCAN_REPORT) $(FAULT_INPUTS)/scan_broken_chain.py scripts/scan_shift.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/scan_broken_chain.py $(SCAN_FAULT_NETLIST) $(SCAN_REPORT) $(FAULTS_DIR)/$@/final.v \
	  > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@$(SCAN_FAULT_CHECK) >> $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

fault-scan-swapped: FAULT_MESSAGE = BENCH FAIL: chain 0 returns the pattern of scan_in[1]
fault-scan-swapped: $(SCAN_FAULT_NETLIST) $(SCAN_REPORT) $(FAULT_INPUTS)/scan_swapped_chains.py scripts/scan_shift.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/scan_swapped_chains.py $(SCAN_FAULT_NETLIST) $(FAULTS_DIR)/$@/final.v \
	  > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@$(SCAN_FAULT_CHECK) >> $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

# power ratios, on three small power reports
fault-power-ratios: FAULT_MESSAGE = power_ratios: idle at 16.91% of full load, the limit is 15%
fault-power-ratios: $(FAULT_INPUTS)/power_full.json $(FAULT_INPUTS)/power_idle_over.json \
    $(FAULT_INPUTS)/power_two_channels.json scripts/power_ratios.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 scripts/power_ratios.py --full $(FAULT_INPUTS)/power_full.json \
	  --idle $(FAULT_INPUTS)/power_idle_over.json --two-channels $(FAULT_INPUTS)/power_two_channels.json \
	  > $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

# IR-drop feed points against the routed straps
fault-power-sources: FAULT_MESSAGE = , 2125.000) on TopMetal1 is off the VDD straps
fault-power-sources: $(BUILD_DIR)/final.def signoff/foa_power.toml $(FAULT_INPUTS)/power_sources_off_strap.py scripts/power_sources.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/power_sources_off_strap.py signoff/foa_power.toml $(FAULTS_DIR)/$@/foa_power.toml \
	  > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@python3 scripts/power_sources.py $(BUILD_DIR)/final.def $(FAULTS_DIR)/$@/foa_power.toml --check \
	  >> $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

# four-state runs with the reset of reg_irq taken out
fault-xstate: FAULT_MESSAGE = BENCH FAIL: reg_irq is x at a
fault-xstate: design.json $(DESIGN_FILES) tb/foa_xstate_tb.sv $(FAULT_INPUTS)/xstate_irq_reset.sed
	@mkdir -p $(FAULTS_DIR)/$@
	@sed -f $(FAULT_INPUTS)/xstate_irq_reset.sed rtl/foa_regs.sv > $(FAULTS_DIR)/$@/foa_regs.sv
	@if cmp -s rtl/foa_regs.sv $(FAULTS_DIR)/$@/foa_regs.sv; then \
	  echo "$@: FAIL (the fault could not be planted, rtl/foa_regs.sv has no reset of reg_irq)"; exit 1; fi
	@for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(FAULTS_DIR)/$@/files.f
	@for source in $(patsubst rtl/foa_regs.sv,$(FAULTS_DIR)/$@/foa_regs.sv,$(DESIGN_FILES)) tb/foa_xstate_tb.sv; do \
	  echo "$$source"; done >> $(FAULTS_DIR)/$@/files.f
	@timeout $(CHECK_TIMEOUT) $(call sim_four_state,foa_xstate_tb,$(FAULTS_DIR)/$@/files.f) \
	  > $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

fault-xstate-netlist: FAULT_MESSAGE = BENCH FAIL: reg_irq is x at a
fault-xstate-netlist: $(SYNTH_NETLIST) tb/foa_xstate_tb.sv $(FAULT_INPUTS)/xstate_netlist_irq_reset.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/xstate_netlist_irq_reset.py $(SYNTH_NETLIST) $(FAULTS_DIR)/$@/netlist.v \
	  > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(FAULTS_DIR)/$@/files.f
	@echo "$(FAULTS_DIR)/$@/netlist.v" >> $(FAULTS_DIR)/$@/files.f
	@echo "tb/foa_xstate_tb.sv" >> $(FAULTS_DIR)/$@/files.f
	@timeout $(CHECK_TIMEOUT) $(call sim_four_state,foa_xstate_tb,$(FAULTS_DIR)/$@/files.f) \
	  > $(FAULTS_DIR)/$@/check.log 2>&1; $(fault_verdict)

# SRAM read pins, with a buffer put on one of them in a copy of the final netlist
fault-sram-reads: FAULT_MESSAGE = sram_reads: FAIL, 1 of 304 read pins do not go straight
fault-sram-reads: $(BUILD_DIR)/final.v $(FAULT_INPUTS)/sram_read_buffer.py scripts/check_sram_reads.py
	@mkdir -p $(FAULTS_DIR)/$@
	@python3 $(FAULT_INPUTS)/sram_read_buffer.py $(BUILD_DIR)/final.v $(FAULTS_DIR)/$@/netlist.v \
	  > $(FAULTS_DIR)/$@/check.log 2>&1 || $(fault_unplanted)
	@python3 scripts/check_sram_reads.py $(FAULTS_DIR)/$@/netlist.v >> $(FAULTS_DIR)/$@/check.log 2>&1; \
	  $(fault_verdict)
