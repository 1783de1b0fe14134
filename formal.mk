# Proofs of the unit clock gates against the RTL before them, run outside CI

# formal/regs_ports.sby reads the old RTL from this folder by name
PROOF_DIR := build/proofs
# last commit before the unit clock gates
PROOF_BASE ?= b21649d
PROOF_UNITS := foa_output foa_scheduler foa_framebuf foa_history foa_regs_main foa_regs
PROOF_RUNS := $(addprefix proof-,$(PROOF_UNITS)) proof-regs-ports

.PHONY: proofs proof-base $(PROOF_RUNS)

# One line a proof. Anything but PASS, a missing verdict included, fails.
proofs: $(PROOF_RUNS)
	@echo "proof verdicts (RTL $$(git rev-parse --short HEAD) against $(PROOF_BASE)):"
	@for run in $(PROOF_UNITS) regs_ports; do \
	  cat $(PROOF_DIR)/$$run/verdict 2>/dev/null || echo "$$run ERROR (no verdict, see $(PROOF_DIR)/$$run.log)"; \
	done | tee $(PROOF_DIR)/verdicts
	@! grep -v " PASS " $(PROOF_DIR)/verdicts > /dev/null

$(PROOF_RUNS): proof-base

proof-base:
	@rm -rf $(PROOF_DIR)/base
	@mkdir -p $(PROOF_DIR)/base/rtl
	@for file in $$(git ls-tree --name-only $(PROOF_BASE) rtl/); do \
	  git show $(PROOF_BASE):$$file > $(PROOF_DIR)/base/$$file || exit 1; \
	done

# induction step and base case of one unit
$(addprefix proof-,$(PROOF_UNITS)): proof-%: proof-base
	@rm -rf $(PROOF_DIR)/$*
	-@PROOF_UNIT=$* PROOF_OLD_RTL=$(PROOF_DIR)/base/rtl PROOF_NEW_RTL=rtl PROOF_OUT=$(PROOF_DIR)/$* \
	  TMPDIR=/tmp yosys -y formal/gating_equiv.py > $(PROOF_DIR)/$*.log 2>&1

# Register block ports on two free clocks with latch gates, bounded. The
# short TMPDIR is for ABC, which can hang on a long one.
proof-regs-ports:
	@rm -rf $(PROOF_DIR)/regs_ports
	-@TMPDIR=/tmp sby -f formal/regs_ports.sby -d $(PROOF_DIR)/regs_ports > $(PROOF_DIR)/regs_ports.log 2>&1
	@mkdir -p $(PROOF_DIR)/regs_ports; depth=$$(sed -n 's/^depth *//p' formal/regs_ports.sby); \
	 seconds=$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\)).*/\1/p' $(PROOF_DIR)/regs_ports.log | head -1); \
	 if [ -f $(PROOF_DIR)/regs_ports/PASS ]; then verdict=PASS; \
	 elif [ -f $(PROOF_DIR)/regs_ports/FAIL ]; then verdict=FAIL; else verdict=ERROR; fi; \
	 echo "regs_ports $$verdict $$seconds s (bounded, $$depth half periods of clk)" > $(PROOF_DIR)/regs_ports/verdict
