# Landing checks, in the order the README gives

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT ?= build/signoff

.PHONY: ci model-checks signoff-function signoff-early signoff-layout signoff signoff-run signoff-base-checks power-ratios power-targets power-sources-check sram-reads

# Each step runs in turn, and the first that fails ends the run. The
# 122.88 MHz grade's flow and checks (fast-ci) run beside them, once the
# base's floorplan, whose pins and unit areas the grade takes, is made.
CI_STEPS := model-checks signoff-function unit-bench unit-bench-faults sequence-bench check-floorplan signoff-early eco \
  signoff-layout equiv-ci eco-ci \
  gated-share xstate status-reset scan-shift power-sources-check sram-reads check-faults-fast power-table-cases
FAST_CI_LOG ?= build/fast_ci.log

ci:
	@$(MAKE) $(BUILD_DIR)/2_1_floorplan.odb fast-sources || { echo "CI: the base's floorplan failed"; exit 1; }
	@mkdir -p $(dir $(FAST_CI_LOG))
	@$(MAKE) fast-ci > $(FAST_CI_LOG) 2>&1 & fast_ci=$$!; \
	passed=0; \
	for step in $(CI_STEPS); do \
	  $(MAKE) $$step SCAN_NETLIST=$(BUILD_DIR)/final.v || { \
	    kill $$fast_ci 2>/dev/null; echo "CI: $$step failed, $$passed of $(words $(CI_STEPS)) steps passed"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; \
	echo "CI: $$passed of $(words $(CI_STEPS)) steps of the base passed"; \
	if ! wait $$fast_ci; then tail -40 $(FAST_CI_LOG); echo "CI: the grade's steps failed (log $(FAST_CI_LOG))"; exit 1; fi; \
	grep '^fast-ci:' $(FAST_CI_LOG); \
	$(MAKE) fast-frozen || { echo "CI: fast-frozen failed"; exit 1; }; \
	echo "CI: every step of both grades passed"

# The scheduler's event model must also fail when the counts come from P at
# the enable (more than two stage 0 requests in a period), when a higher
# stage takes an engine while the lowest stage's frame buffer loads (drops),
# when a run held over two period ends by a chain of clears counts from
# its presentation period (channels off by periods), or when a write drops
# a pending request in the backlog after a hold (drops in the hold cases A,
# B and C), or its cases would test none of these rules. Each hold case must
# fail by a drop, which its summary line shows.
HOLD_DROP_CASES := "hold A engines 2 hop 4 at 2160" "hold B engines 1 hop 8 at 2160" "hold C engines 2 hop 4 at 2160"

# Hold cases in which the event model still drops frames stand in
# signoff/pending under MODEL_PENDING_KEY, by name. The model's run must fail
# in exactly those: an unlisted failure fails, and so does a listed case that
# passes or a run that ends without its count of failed cases.
MODEL_PENDING_KEY := model_hold_drops
MODEL_LOG := build/model/sched_model.log
MODEL_CASE := hold random [0-9]+ engines [0-9] hop [0-9] at [0-9]+

model-checks:
	python3 model/gen_tables.py --check
	python3 model/test_model.py
	@mkdir -p $(dir $(MODEL_LOG))
	@python3 model/sched_model.py > $(MODEL_LOG) 2>&1; status=$$?; \
	  failed=$$(grep -E '^.* FAIL ' $(MODEL_LOG) | sed -E 's/ +FAIL .*//' | sort); \
	  listed=$$(grep -E '^$(MODEL_PENDING_KEY) ' signoff/pending | grep -oE '$(MODEL_CASE)' | sort); \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(MODEL_LOG)); \
	  count=$$(echo "$$summary" | sed -E 's/.* ([0-9]+) failed/\1/'); \
	  tail -n 8 $(MODEL_LOG); \
	  if [ -z "$$summary" ]; then echo "model-checks: FAIL (the event model's run gave no summary, exit $$status)"; exit 1; fi; \
	  if [ "$$failed" != "$$listed" ] || [ "$$count" != "$$(echo "$$listed" | grep -c .)" ]; then \
	    echo "model-checks: FAIL (failed cases differ from those listed under $(MODEL_PENDING_KEY)):"; \
	    diff <(echo "$$listed") <(echo "$$failed"); exit 1; fi; \
	  echo "model-checks: the event model passes every case but the $$count listed under $(MODEL_PENDING_KEY)"
	@if python3 model/sched_model.py --count-rule enable --only "engines 2 hop 4 staggered even"; then \
	  echo "model-checks: FAIL (counts loaded at the enable pass the staggered case)"; exit 1; fi
	@echo "model-checks: counts loaded at the enable fail the staggered case, as they must"
	@if python3 model/sched_model.py --busy-rule pass --only "engines 2 hop 4 together late even"; then \
	  echo "model-checks: FAIL (passing over a loading frame buffer drops no frame in the late case)"; exit 1; fi
	@echo "model-checks: passing over a loading frame buffer drops frames in the late case, as it must"
	@if python3 model/sched_model.py --count-rule two_ends --only "chain at"; then \
	  echo "model-checks: FAIL (the rule without the clear test passes the chain case)"; exit 1; fi
	@echo "model-checks: the rule without the clear test fails the chain case, as it must"
	@for name in $(HOLD_DROP_CASES); do \
	  if out=$$(python3 model/sched_model.py --write-rule drop --only "$$name"); then \
	    echo "$$out"; echo "model-checks: FAIL (a write that drops a pending request passes $$name)"; exit 1; fi; \
	  echo "$$out" | grep -q '^hold cases: 1 run, 1 dropped frames' || { \
	    echo "$$out"; echo "model-checks: FAIL (the drop rule fails $$name without a drop)"; exit 1; }; \
	  echo "$$out" | grep '^hold cases'; \
	done
	@echo "model-checks: a write that drops a pending request drops frames in the hold cases, as it must"

# bench, coverage and mutants on the RTL
signoff-function:
	signoff run signoff/foa.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_JOBS)

# constraints and taps on the placed block
signoff-early: $(BUILD_DIR)/3_3_detail_place.odb
	signoff run signoff/foa.toml --early $(BUILD_DIR)/3_3_detail_place.def \
	  --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_JOBS)

# placement, grid, routing and timing of the routed block; a failure that
# signoff/pending does not list ends the run
signoff-layout: $(FINAL_ODB)
	signoff run signoff/foa.toml \
	  --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
	  -D layout=$(BUILD_DIR) --out $(SIGNOFF_OUT)/layout -j $(SIGNOFF_JOBS)

equiv-ci: $(FINAL_ODB)
	$(MAKE) -f tools/equiv.mk equiv NETLIST=$(BUILD_DIR)/final.v

# Release 1.4 held the base's final DEF byte for byte to that of the release
# 1.3 record (run r28). The base is laid out anew since, so these targets run
# at commit 6aefa2f and are in neither CI nor make signoff. The fault check
# damages one byte of a copy.
BASE_DEF_SHA256 := 09978be8eab86fda16ad472f73e98c5c34ceaf24209b9b408c05cfb9b8d8e0f7
BASE_DEF_FAULT_DIR ?= build/checks_faults/base_def

base_def_compare = digest=$$(sha256sum $(1) | cut -d' ' -f1); \
  if [ "$$digest" != "$(BASE_DEF_SHA256)" ]; then \
    echo "base-def-check: FAIL ($(1) is $$digest, release 1.3's final DEF is $(BASE_DEF_SHA256))"; exit 1; fi; \
  echo "base-def-check: PASS ($(1) equals release 1.3's final DEF)"

.PHONY: base-def-check base-def-check-fault

base-def-check: $(BUILD_DIR)/final.def
	@$(call base_def_compare,$<)

base-def-check-fault: $(BUILD_DIR)/final.def
	@mkdir -p $(BASE_DEF_FAULT_DIR)
	@sed '0,/^DESIGN foa ;/s//DESIGN foa  ;/' $< > $(BASE_DEF_FAULT_DIR)/final.def
	@if ( $(call base_def_compare,$(BASE_DEF_FAULT_DIR)/final.def) ) > $(BASE_DEF_FAULT_DIR)/check.log 2>&1; then \
	  echo "base-def-check-fault: FAIL (a changed DEF passed)"; exit 1; fi
	@grep -q 'base-def-check: FAIL' $(BASE_DEF_FAULT_DIR)/check.log || { cat $(BASE_DEF_FAULT_DIR)/check.log; \
	  echo "base-def-check-fault: FAIL (the check failed without its message)"; exit 1; }
	@echo "base-def-check-fault: PASS (one added space fails the comparison)"

# the README's picture, a small copy of the routed layout
doc/layout.png: $(BUILD_DIR)/route.png
	convert $< -resize 600x -colors 24 PNG8:$@

# standard-cell power of the idle and two-channel runs against full load,
# each from a sign-off power run of its own on the routed block
POWER_OUT ?= $(SIGNOFF_OUT)/power
POWER_CONFIG ?= signoff/foa.toml
POWER_LAYOUT_VAR ?= layout

power-ratios: $(FINAL_ODB)
	for run in workload idle two_channels; do \
	  signoff run $(POWER_CONFIG) --only power -D power_run=$$run -D $(POWER_LAYOUT_VAR)=$(BUILD_DIR) \
	    --out $(POWER_OUT)/$$run -j $(SIGNOFF_JOBS) || exit 1; \
	done
	python3 scripts/power_ratios.py --full $(POWER_OUT)/workload/report.json \
	  --idle $(POWER_OUT)/idle/report.json --two-channels $(POWER_OUT)/two_channels/report.json
	$(MAKE) power-table power-breakdown POWER_RUNS=$(POWER_OUT)

# Release 1.1's power targets on the same runs. A miss fails unless
# signoff/pending lists its figure, and is printed either way.
power-targets:
	python3 scripts/power_targets.py --full $(POWER_OUT)/workload/report.json \
	  --idle $(POWER_OUT)/idle/report.json --two-channels $(POWER_OUT)/two_channels/report.json \
	  --pending signoff/pending

# the IR check's feed points against the straps of the final layout
power-sources-check: $(BUILD_DIR)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD_DIR)/final.def signoff/foa_power.toml --check

# nothing between a 1024x64 SRAM's read pin and its capture flop
sram-reads: $(BUILD_DIR)/final.v scripts/check_sram_reads.py
	python3 scripts/check_sram_reads.py $(BUILD_DIR)/final.v

# The four-state bench runs on both netlists. In the final one scan_out
# follows each chain's last flop, which may be a datapath register with no
# reset; with scan_en low it carries nothing, so that run leaves it out.
#
# The whole sign-off, outside CI: the base layout to GDS through its ECO
# stage and its hand-off set, the sign-off command on it and the project's
# own checks on its final layout, netlist and views, and the same for the
# 110.592 MHz block with the address error (flow/eco_layout.mk) and for the
# 122.88 MHz grade (flow/fast_layout.mk), both laid out from their patched
# sources in the base's place. One sign-off command runs at a time, with
# the project's checks of another layout beside it: two at once took the
# machine's 47 GB, and the grade's was stopped for memory (run r40).
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff: $(BUILD_DIR)/final.gds handoff-set
	$(MAKE) -j 2 signoff-run density-check
	$(MAKE) -j 2 signoff-base-checks fast-signoff-run
	$(MAKE) -j 2 fast-checks signoff-eco-run
	$(MAKE) -j 1 eco-checks

# The project's checks on the base, beside the ECO's sign-off run. They run
# one at a time, because power-targets reads the runs of power-ratios.
signoff-base-checks:
	$(MAKE) -j 1 check-floorplan unit-placement spare-coverage clock-report gated-share xstate status-reset scan-shift \
	  power-sources-check sram-reads check-views check-topmetal2 check-keepout power-ratios power-targets \
	  unit-bench GATED_NETLIST=$(BUILD_DIR)/final.v SCAN_NETLIST=$(BUILD_DIR)/final.v
	$(MAKE) -j 1 xstate-netlist
	$(MAKE) -j 1 xstate-netlist XSTATE_NETLIST=$(BUILD_DIR)/final.v XSTATE_DEFINES=+define+SCAN_OUT_FREE
	$(MAKE) -j 1 check-faults gds-faults check-views-faults power-table-cases unit-bench-faults

# the sign-off command alone; the kit's density rules run beside it
signoff-run: $(BUILD_DIR)/final.gds handoff-set
	signoff run signoff/foa.toml -D layout=$(BUILD_DIR) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
