# Project checks beside sign-off: gated flops, four-state run and scan shift

include tools/sim.mk

BUILD_DIR ?= build/foa
CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 3600

SYNTH_NETLIST ?= $(BUILD_DIR)/1_synth.v
SCAN_NETLIST ?= $(BUILD_DIR)/3_3_detail_place.v
SCAN_REPORT ?= $(BUILD_DIR)/reports/scan_chains.txt

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# A bench passes only when the simulator exits 0, the log has BENCH PASS and
# nothing in it says BENCH FAIL. A timeout or crash leaves no BENCH PASS.
bench_verdict = status=$$?; tail -n 25 $(1); \
  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(1) || grep -q 'BENCH FAIL' $(1); then \
    echo "$(2): FAIL (exit $$status, log $(1))"; exit 1; \
  fi; \
  echo "$(2): PASS"

.PHONY: checks gated-share xstate xstate-netlist scan-shift

checks: gated-share xstate xstate-netlist scan-shift

$(CHECKS_DIR):
	mkdir -p $@

# clock gates, on the synthesized netlist unless a layout is named
GATED_NETLIST ?= $(SYNTH_NETLIST)

gated-share: $(GATED_NETLIST) scripts/gated_share.py | $(CHECKS_DIR)
	python3 scripts/gated_share.py $(GATED_NETLIST) > $(CHECKS_DIR)/gated_share.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/gated_share.log; exit $$status

# four-state runs
$(CHECKS_DIR)/xstate_rtl.f: design.json $(DESIGN_FILES) tb/foa_xstate_tb.sv | $(CHECKS_DIR)
	test -n "$(DESIGN_FILES)"
	for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $@
	for source in $(DESIGN_FILES) tb/foa_xstate_tb.sv; do echo "$$source"; done >> $@

# The netlist's list is written on every run, since the netlist is chosen on
# the command line (the synthesized one, or the final one in make signoff).
XSTATE_NETLIST ?= $(SYNTH_NETLIST)
XSTATE_DEFINES ?=

xstate: $(CHECKS_DIR)/xstate_rtl.f
	timeout $(CHECK_TIMEOUT) $(call sim_four_state,foa_xstate_tb,$<) > $(CHECKS_DIR)/xstate.log 2>&1; \
	  $(call bench_verdict,$(CHECKS_DIR)/xstate.log,xstate)

xstate-netlist: $(XSTATE_NETLIST) tb/foa_xstate_tb.sv | $(CHECKS_DIR)
	for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(CHECKS_DIR)/xstate_netlist.f
	for define in $(XSTATE_DEFINES); do echo "$$define"; done >> $(CHECKS_DIR)/xstate_netlist.f
	for source in $(XSTATE_NETLIST) tb/foa_xstate_tb.sv; do echo "$$source"; done >> $(CHECKS_DIR)/xstate_netlist.f
	timeout $(CHECK_TIMEOUT) $(call sim_four_state,foa_xstate_tb,$(CHECKS_DIR)/xstate_netlist.f) > $(CHECKS_DIR)/xstate_netlist.log 2>&1; \
	  $(call bench_verdict,$(CHECKS_DIR)/xstate_netlist.log,xstate-netlist)

# scan shift through every stitched chain
scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_shift.py | $(CHECKS_DIR)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_REPORT) --out $(CHECKS_DIR)/scan_shift \
	  --models "$(KIT_MODELS)" --library-option="$(sim_library)" \
	  --simulate "timeout $(CHECK_TIMEOUT) $(call sim_four_state,foa_scan_shift_tb,$(CHECKS_DIR)/scan_shift/files.f)" \
	  > $(CHECKS_DIR)/scan_shift.log 2>&1; \
	  $(call bench_verdict,$(CHECKS_DIR)/scan_shift.log,scan-shift)
