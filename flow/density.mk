# Density, keep-out and TopMetal2 checks of the final GDS and their planted faults, included by the Makefile

TOPMETAL2_CASES := tests/cases/checks/topmetal2
TOPMETAL2_FAULTS ?= build/checks_faults

.PHONY: check-topmetal2 fault-topmetal2 fault-topmetal2-layers density-check check-keepout fault-density fault-keepout gds-checks gds-faults

# TopMetal2 belongs to the chip, in the SRAMs and every other cell too
check-topmetal2: $(BUILD_DIR)/final.gds
	python3 scripts/check_topmetal2.py $<

# Each fault passes only when the check exits non-zero with the message that
# names it, so a check that fails for another reason fails the case.
topmetal2_verdict = status=$$?; log=$(TOPMETAL2_FAULTS)/$@/check.log; \
  if [ $$status -eq 0 ]; then echo "$@: FAIL (the check passed, log $$log)"; exit 1; fi; \
  if ! grep -qF -- "$(TOPMETAL2_MESSAGE)" $$log; then \
    echo "$@: FAIL (exit $$status without \"$(TOPMETAL2_MESSAGE)\", log $$log)"; exit 1; \
  fi; \
  echo "$@: PASS (exit $$status, \"$(TOPMETAL2_MESSAGE)\")"

# one TopMetal2 square inside the engine bank SRAM, two levels below the top
fault-topmetal2: TOPMETAL2_MESSAGE = check_topmetal2: FAIL, TopMetal2 134/0 has 1 shape in 1 cell: RM_IHPSG13_1P_64x64_c2_bm_bist (1)
fault-topmetal2: $(BUILD_DIR)/final.gds $(TOPMETAL2_CASES)/add_topmetal2.py scripts/check_topmetal2.py
	@mkdir -p $(TOPMETAL2_FAULTS)/$@
	@python3 $(TOPMETAL2_CASES)/add_topmetal2.py $< $(TOPMETAL2_FAULTS)/$@/final.gds RM_IHPSG13_1P_64x64_c2_bm_bist \
	  > $(TOPMETAL2_FAULTS)/$@/check.log 2>&1 || \
	  { echo "$@: FAIL (the fault could not be planted, log $(TOPMETAL2_FAULTS)/$@/check.log)"; exit 1; }
	@python3 scripts/check_topmetal2.py $(TOPMETAL2_FAULTS)/$@/final.gds >> $(TOPMETAL2_FAULTS)/$@/check.log 2>&1; \
	  $(topmetal2_verdict)
	@rm -f $(TOPMETAL2_FAULTS)/$@/final.gds

# TopMetal1 on another layer number, as a wrong layer map would leave it
fault-topmetal2-layers: TOPMETAL2_MESSAGE = check_topmetal2: FAIL, foa has no shape on TopMetal1
fault-topmetal2-layers: $(BUILD_DIR)/final.gds $(TOPMETAL2_CASES)/renumber_topmetal1.py scripts/check_topmetal2.py
	@mkdir -p $(TOPMETAL2_FAULTS)/$@
	@python3 $(TOPMETAL2_CASES)/renumber_topmetal1.py $< $(TOPMETAL2_FAULTS)/$@/final.gds \
	  > $(TOPMETAL2_FAULTS)/$@/check.log 2>&1 || \
	  { echo "$@: FAIL (the fault could not be planted, log $(TOPMETAL2_FAULTS)/$@/check.log)"; exit 1; }
	@python3 scripts/check_topmetal2.py $(TOPMETAL2_FAULTS)/$@/final.gds >> $(TOPMETAL2_FAULTS)/$@/check.log 2>&1; \
	  $(topmetal2_verdict)
	@rm -f $(TOPMETAL2_FAULTS)/$@/final.gds

# The kit's density rules on the filled GDS. TopMetal2's global density is
# the chip's rule, since the block draws none (scripts/density_check.py).
DENSITY_DIR ?= $(BUILD_DIR)/density

density-check: $(BUILD_DIR)/final.gds scripts/density_check.py
	rm -rf $(DENSITY_DIR)
	python3 scripts/density_check.py --gds $< --run-dir $(DENSITY_DIR) --threads 4

fault-density: TOPMETAL2_MESSAGE = density: FAIL, 1 rules of the block's layers broken: M2.j
fault-density: $(TOPMETAL2_CASES)/../density/write_report.py scripts/density_check.py
	@mkdir -p $(TOPMETAL2_FAULTS)/$@
	@python3 $(TOPMETAL2_CASES)/../density/write_report.py $(TOPMETAL2_FAULTS)/$@/density.lyrdb M2.j TM2.c \
	  > $(TOPMETAL2_FAULTS)/$@/check.log 2>&1 || \
	  { echo "$@: FAIL (the fault could not be planted, log $(TOPMETAL2_FAULTS)/$@/check.log)"; exit 1; }
	@python3 scripts/density_check.py --report $(TOPMETAL2_FAULTS)/$@/density.lyrdb >> $(TOPMETAL2_FAULTS)/$@/check.log 2>&1; \
	  $(topmetal2_verdict)

# nothing of any layer inside the fuse bank's keep-out
check-keepout: $(BUILD_DIR)/final.gds scripts/check_keepout.py
	python3 scripts/check_keepout.py $< --keepout $(KEEPOUT_SIZE)

fault-keepout: TOPMETAL2_MESSAGE = check_keepout: FAIL, 1 shapes on 1 layers inside the 250 um keep-out
fault-keepout: $(BUILD_DIR)/final.gds $(TOPMETAL2_CASES)/../keepout/add_shape.py scripts/check_keepout.py
	@mkdir -p $(TOPMETAL2_FAULTS)/$@
	@python3 $(TOPMETAL2_CASES)/../keepout/add_shape.py $< $(TOPMETAL2_FAULTS)/$@/final.gds \
	  > $(TOPMETAL2_FAULTS)/$@/check.log 2>&1 || \
	  { echo "$@: FAIL (the fault could not be planted, log $(TOPMETAL2_FAULTS)/$@/check.log)"; exit 1; }
	@python3 scripts/check_keepout.py $(TOPMETAL2_FAULTS)/$@/final.gds --keepout $(KEEPOUT_SIZE) \
	  >> $(TOPMETAL2_FAULTS)/$@/check.log 2>&1; $(topmetal2_verdict)
	@rm -f $(TOPMETAL2_FAULTS)/$@/final.gds

gds-checks: check-topmetal2 check-keepout density-check
gds-faults: fault-topmetal2 fault-topmetal2-layers fault-density fault-keepout
