# Power table of the three workloads, from the sign-off power runs

POWER_RUNS ?= $(or $(POWER_OUT),build/signoff/power)
POWER_CASES := tests/cases/checks/power_table
POWER_TABLE ?= scripts/power_table.py

.PHONY: power-table power-table-cases power-breakdown

power-table:
	python3 $(POWER_TABLE) --full $(POWER_RUNS)/workload \
	  --idle $(POWER_RUNS)/idle --two-channels $(POWER_RUNS)/two_channels

# where the power goes: clock tree by level, gates, flops, logic by unit
power-breakdown:
	python3 scripts/power_breakdown.py --full $(POWER_RUNS)/workload \
	  --idle $(POWER_RUNS)/idle --two-channels $(POWER_RUNS)/two_channels

# The small copies of the runs must give a table. Each damaged copy must
# fail, and for its own reason (the folder "missing" does not exist).
power-table-cases:
	python3 $(POWER_TABLE) --full $(POWER_CASES)/workload \
	  --idle $(POWER_CASES)/idle --two-channels $(POWER_CASES)/two_channels > /dev/null
	@for case in "short|adds up to" "column|unknown columns" "missing|can't read"; do \
	  folder=$${case%%|*}; reason=$${case#*|}; \
	  if message=$$(python3 $(POWER_TABLE) --full $(POWER_CASES)/workload \
	      --idle $(POWER_CASES)/idle --two-channels $(POWER_CASES)/$$folder 2>&1 > /dev/null); then \
	    echo "power-table-cases: the damaged copy $$folder gave a table"; exit 1; \
	  fi; \
	  case "$$message" in \
	    *"$$reason"*) echo "power-table-cases: $$folder failed as expected: $$message" ;; \
	    *) echo "power-table-cases: $$folder failed for another reason: $$message"; exit 1 ;; \
	  esac; \
	done
	@echo "power-table-cases: PASS"

# pin table of the integration notes, from the hand-off LEF once it is built
BUILD_DIR ?= build/foa
PIN_SOURCE ?= $(firstword $(wildcard $(BUILD_DIR)/handoff/foa.lef) $(BUILD_DIR)/final.def)

.PHONY: pin-table

pin-table:
	python3 scripts/pin_table.py $(PIN_SOURCE) --out doc/pins.rst
