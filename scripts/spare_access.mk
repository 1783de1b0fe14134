# Reach of the spare cells' pins on a routed layout, included by the Makefile after scripts/units.mk

SPARE_ACCESS_DIR ?= build/spare_access
SPARE_ACCESS_DEF ?= $(BUILD_DIR)/final.def
SPARE_ACCESS_MIN ?= 95
SPARE_ACCESS = python3 scripts/spare_access.py --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
  --ties $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) --min $(SPARE_ACCESS_MIN)

.PHONY: spare-access spare-access-fault

spare-access: $(SPARE_ACCESS_DEF) scripts/spare_access.py
	@mkdir -p $(SPARE_ACCESS_DIR)
	$(SPARE_ACCESS) --def $(SPARE_ACCESS_DEF) --unreachable $(SPARE_ACCESS_DIR)/unreachable.txt \
	  | tee $(SPARE_ACCESS_DIR)/spare_access.txt

# Planted fault: other nets' Metal2 over every access point of a quarter of
# the free spares, taken from those that can be reached. The case passes only
# when the check fails with exactly that many fewer reachable spares, so a
# layout that misses the limit already does not pass it by itself.
SPARE_ACCESS_SHARE ?= 25
SPARE_ACCESS_FAULT := $(SPARE_ACCESS_DIR)/fault

spare-access-fault: $(SPARE_ACCESS_DEF) scripts/spare_access.py $(FAULT_INPUTS)/spare_access_covered.py
	@mkdir -p $(SPARE_ACCESS_FAULT)
	@python3 $(FAULT_INPUTS)/spare_access_covered.py $(SPARE_ACCESS_DEF) $(SPARE_ACCESS_FAULT)/covered.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --ties $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) \
	  --share $(SPARE_ACCESS_SHARE) > $(SPARE_ACCESS_FAULT)/plant.log 2>&1 \
	  || { echo "$@: FAIL (the fault could not be planted, log $(SPARE_ACCESS_FAULT)/plant.log)"; exit 1; }
	@expected=$$(sed -n 's/^expected: //p' $(SPARE_ACCESS_FAULT)/plant.log); \
	  message="spare_access: FAIL, $$expected"; log=$(SPARE_ACCESS_FAULT)/check.log; \
	  $(SPARE_ACCESS) --def $(SPARE_ACCESS_FAULT)/covered.def > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$@: FAIL (the check passed, log $$log)"; exit 1; fi; \
	  if [ -z "$$expected" ] || ! grep -qF -- "$$message" $$log; then \
	    echo "$@: FAIL (exit $$status without \"$$message\", log $$log)"; exit 1; \
	  fi; \
	  echo "$@: PASS (exit $$status, \"$$message\")"
