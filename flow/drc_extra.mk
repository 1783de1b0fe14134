# The kit's extra DRC rules on the final GDS and their planted fault, included by the Makefile

DRC_EXTRA_CASES := tests/cases/checks/drc_extra
DRC_EXTRA_FAULTS ?= build/checks_faults
DRC_EXTRA_DIR ?= $(BUILD_DIR)/drc_extra
DRC_EXTRA_MP ?= 3
DRC_EXTRA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: drc-extra fault-drc-extra

# The runner can't run its extra deck alone, so this runs every rule but
# density, which density-check covers. The extra deck runs on one core and
# had not finished after 150 minutes on the release 1.0 layout, while two
# more cores took the main tables in 75 minutes.
# The runner exits with 1 on any marker and goes on when a deck crashes, so
# we read its log for a crash and leave the markers to the summary. The
# off-grid check is left out, because it marks about 10,000 Metal1 pin
# shapes inside the kit's SRAMs, which the block cannot change, and sign-off
# checks the block's own shapes for it.
drc-extra: $(BUILD_DIR)/final.gds scripts/drc_extra_summary.py
	rm -rf $(DRC_EXTRA_DIR)
	mkdir -p $(DRC_EXTRA_DIR)
	python3 $(DRC_EXTRA_DECK) --path=$< --topcell=foa --run_dir=$(DRC_EXTRA_DIR) \
	  --no_density --no_offgrid --mp=$(DRC_EXTRA_MP) --density_thr=1 > $(DRC_EXTRA_DIR)/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -gt 1 ]; then echo "drc-extra: FAIL (the runner exited with $$status, log $(DRC_EXTRA_DIR)/run.log)"; exit 1; fi; \
	  if grep -q "generated an exception" $(DRC_EXTRA_DIR)/run.log; then \
	    echo "drc-extra: FAIL (a deck crashed, log $(DRC_EXTRA_DIR)/run.log)"; exit 1; \
	  fi; \
	  grep "Total DRC Run time" $(DRC_EXTRA_DIR)/run.log || \
	    { echo "drc-extra: FAIL (the runner stopped early, log $(DRC_EXTRA_DIR)/run.log)"; exit 1; }
	python3 scripts/drc_extra_summary.py $(DRC_EXTRA_DIR)/final_foa_full.lyrdb

# The fault passes only when the summary exits non-zero with the message
# that names the planted marker.
drc_extra_verdict = status=$$?; log=$(DRC_EXTRA_FAULTS)/$@/check.log; \
  if [ $$status -eq 0 ]; then echo "$@: FAIL (the check passed, log $$log)"; exit 1; fi; \
  if ! grep -qF -- "$(DRC_EXTRA_MESSAGE)" $$log; then \
    echo "$@: FAIL (exit $$status without \"$(DRC_EXTRA_MESSAGE)\", log $$log)"; exit 1; \
  fi; \
  echo "$@: PASS (exit $$status, \"$(DRC_EXTRA_MESSAGE)\")"

# one Metal1 enclosure marker inside a flop, in a report of two rules
fault-drc-extra: DRC_EXTRA_MESSAGE = drc_extra: FAIL, 1 marker of 1 rule: M1.c
fault-drc-extra: $(DRC_EXTRA_CASES)/write_report.py scripts/drc_extra_summary.py
	@mkdir -p $(DRC_EXTRA_FAULTS)/$@
	@python3 $(DRC_EXTRA_CASES)/write_report.py $(DRC_EXTRA_FAULTS)/$@/drc_extra.lyrdb \
	  > $(DRC_EXTRA_FAULTS)/$@/check.log 2>&1 || \
	  { echo "$@: FAIL (the fault could not be planted, log $(DRC_EXTRA_FAULTS)/$@/check.log)"; exit 1; }
	@python3 scripts/drc_extra_summary.py $(DRC_EXTRA_FAULTS)/$@/drc_extra.lyrdb >> $(DRC_EXTRA_FAULTS)/$@/check.log 2>&1; \
	  $(drc_extra_verdict)
