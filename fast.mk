# 122.88 MHz speed grade: the ECO'd RTL and bench with the grade's own patches, and its bench runs,
# included after eco.mk

FAST_DIR ?= build/fast
FAST_PATCHES := $(ECO_PATCHES) fast/rtl.patch fast/bench.patch fast/status_reset.patch
FAST_CASES := $(wildcard tests/cases/fast/*.hex)
FAST_PERIOD_NS ?= 8.138
FAST_BENCH_TIMEOUT ?= 3600
FAST_JOBS ?= 4

# sources and runs as design_fast.json names them, so that make runs what sign-off runs
FAST_SOURCES = $(shell python3 -c "import json; d = json.load(open('design_fast.json')); \
  print(' '.join(d['files'] + d['bench']['files']))")
FAST_RUN_TABLE = python3 -c "import json; \
  [print('_'.join(p.split('=', 1)[1] if p.startswith('+test=') else p[1:].replace('=', '') \
  for p in a.split()) + '|' + a) for a in json.load(open('design_fast.json'))['bench']['plusargs']]"

# file list for the simulator: the kit's models, then the grade's RTL (or a copy
# of it in $(2)) and its bench
fast_file_list = for model in $(KIT_MODELS); do echo "$(sim_library) $$model"; done > $(1); \
  for source in $(FAST_SOURCES); do echo "$(if $(2),$$(echo $$source | sed 's|^$(FAST_DIR)/rtl/|$(2)/|'),$$source)"; done >> $(1)

.PHONY: fast-sources fast-bench fast-stagger fast-stagger-fault

fast-sources: $(FAST_DIR)/patched

# The ECO's patches go first, then the grade's. A patch that needs an offset or
# fuzz, or leaves a reject, stops the build. The patched files are made in a
# staging folder and copied over only where their contents changed, so that
# the grade's synthesis and layout are not redone for a file that is the same.
$(FAST_DIR)/patched: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(FAST_PATCHES)
	rm -rf $(FAST_DIR)/staging $@
	mkdir -p $(FAST_DIR)/staging
	cp -r rtl tb $(FAST_DIR)/staging/
	for patch in $(FAST_PATCHES); do \
	  log=$(FAST_DIR)/$$(basename $$(dirname $$patch))_$$(basename $$patch .patch)_patch.log; \
	  patch -d $(FAST_DIR)/staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    > $$log 2>&1; status=$$?; cat $$log; \
	  if [ $$status -ne 0 ] || grep -q 'offset\|fuzz' $$log; then \
	    echo "fast-sources: FAIL ($$patch does not apply cleanly)"; exit 1; \
	  fi; \
	done
	rsync -r --checksum --delete $(FAST_DIR)/staging/rtl/ $(FAST_DIR)/rtl/
	rsync -r --checksum --delete $(FAST_DIR)/staging/tb/ $(FAST_DIR)/tb/
	touch $@

# every run of design_fast.json, FAST_JOBS at a time, each four-state at 8.138 ns;
# the workload's figures are the grade's throughput targets
fast-bench: $(FAST_DIR)/patched design_fast.json $(FAST_CASES)
	mkdir -p $(FAST_DIR)/bench
	$(call fast_file_list,$(FAST_DIR)/bench/files.f)
	$(FAST_RUN_TABLE) > $(FAST_DIR)/bench/runs.txt
	while IFS='|' read -r name plusargs; do \
	  while [ $$(jobs -rp | wc -l) -ge $(FAST_JOBS) ]; do wait -n; done; \
	  echo "fast-bench: $$name started"; \
	  { timeout $(FAST_BENCH_TIMEOUT) $(call sim_four_state,foa_tb,$(FAST_DIR)/bench/files.f) $$plusargs \
	      +period_ns=$(FAST_PERIOD_NS) < /dev/null > $(FAST_DIR)/bench/$$name.log 2>&1; \
	    echo $$? > $(FAST_DIR)/bench/$$name.status; } & \
	done < $(FAST_DIR)/bench/runs.txt; \
	wait
	failed=""; \
	while IFS='|' read -r name plusargs; do \
	  log=$(FAST_DIR)/bench/$$name.log; \
	  ( (exit $$(cat $(FAST_DIR)/bench/$$name.status)); $(call bench_verdict,$$log,fast-bench $$name) ) \
	    || failed="$$failed $$name"; \
	done < $(FAST_DIR)/bench/runs.txt; \
	log=$(FAST_DIR)/bench/workload.log; \
	cycles=$$(sed -n 's/^FIGURE frame_cycles \([0-9]*\)$$/\1/p' $$log); \
	dropped=$$(sed -n 's/^FIGURE dropped_frames \([0-9]*\)$$/\1/p' $$log); \
	echo "fast-bench: workload frame_cycles $${cycles:-none}, dropped_frames $${dropped:-none}"; \
	if [ -z "$$cycles" ] || [ "$$cycles" -gt 1150 ] || [ "$$dropped" != 0 ]; then failed="$$failed workload-figures"; fi; \
	if [ -n "$$failed" ]; then echo "fast-bench: FAIL ($$failed )"; exit 1; fi; \
	echo "fast-bench: PASS"

# channel pairs enabled 21,600 cycles apart at hop 4, with no frame dropped
fast-stagger: $(FAST_DIR)/patched tests/cases/fast/staggered_rated.hex
	mkdir -p $(FAST_DIR)/stagger
	$(call fast_file_list,$(FAST_DIR)/stagger/files.f)
	timeout $(FAST_BENCH_TIMEOUT) $(call sim_four_state,foa_tb,$(FAST_DIR)/stagger/files.f) +test=staggered_rated \
	  +period_ns=$(FAST_PERIOD_NS) > $(FAST_DIR)/stagger/bench.log 2>&1; \
	  $(call bench_verdict,$(FAST_DIR)/stagger/bench.log,fast-stagger)
	grep -q '^FIGURE dropped_frames 0$$' $(FAST_DIR)/stagger/bench.log || \
	  { echo "fast-stagger: FAIL (no FIGURE dropped_frames 0)"; exit 1; }

# The same run on a copy of the grade's RTL with PERIOD_CYCLES back at 2,160 must drop
# stage 0 frames. The bench exits 0 either way, so the log is read instead of the status.
fast-stagger-fault: FAULT_MESSAGE = BENCH FAIL: drops in stage 0: register 28 reads
fast-stagger-fault: $(FAST_DIR)/patched tests/cases/fast/staggered_rated.hex
	@rm -rf $(FAST_DIR)/$@
	@mkdir -p $(FAST_DIR)/$@
	@cp -r $(FAST_DIR)/rtl $(FAST_DIR)/$@/rtl
	@patch -d $(FAST_DIR)/$@ -p1 -R --batch --fuzz=0 --no-backup-if-mismatch -r - < fast/rtl.patch \
	  > $(FAST_DIR)/$@/patch.log 2>&1 && ! grep -q 'offset\|fuzz' $(FAST_DIR)/$@/patch.log \
	  && grep -q 'PERIOD_CYCLES = 2160;' $(FAST_DIR)/$@/rtl/foa_pkg.sv \
	  || { echo "$@: FAIL (PERIOD_CYCLES could not be set back to 2160, log $(FAST_DIR)/$@/patch.log)"; exit 1; }
	@$(call fast_file_list,$(FAST_DIR)/$@/files.f,$(FAST_DIR)/$@/rtl)
	@timeout $(FAST_BENCH_TIMEOUT) $(call sim_four_state,foa_tb,$(FAST_DIR)/$@/files.f) +test=staggered_rated \
	  +period_ns=$(FAST_PERIOD_NS) > $(FAST_DIR)/$@/check.log 2>&1; \
	log=$(FAST_DIR)/$@/check.log; \
	dropped=$$(sed -n 's/^FIGURE dropped_frames \([0-9]*\)$$/\1/p' $$log); \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL: [0-9]* errors in run staggered_rated' $$log; then \
	  echo "$@: FAIL (the run passed or did not finish, log $$log)"; exit 1; fi; \
	if ! grep -qF -- "$(FAULT_MESSAGE)" $$log || [ -z "$$dropped" ] || [ "$$dropped" -eq 0 ]; then \
	  echo "$@: FAIL (the run failed without \"$(FAULT_MESSAGE)\" and dropped frames, log $$log)"; exit 1; fi; \
	echo "$@: PASS ($$dropped frames dropped, \"$$(grep -F -m1 -- "$(FAULT_MESSAGE)" $$log)\")"
