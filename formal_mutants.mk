# Proofs and port comparisons for the mutants that survive the bench, outside CI

MUTANT_BUILD ?= build/mutants
MUTANT_PROOFS := m001_store_ready m028_select_swap

.PHONY: formal-mutants mutant-ports

# Each proof runs after its check on a bad input, which must fail. sby takes
# its files relative to the folder that it runs in.
formal-mutants:
	mkdir -p $(MUTANT_BUILD)/formal
	cd formal/mutants && for proof in $(MUTANT_PROOFS); do \
	  sby -f -d $(abspath $(MUTANT_BUILD))/formal/$${proof}_fail $${proof}.sby fail || exit 1; \
	  sby -f -d $(abspath $(MUTANT_BUILD))/formal/$${proof}_prove $${proof}.sby prove || exit 1; \
	done

# the bench on the design and on every patch in tests/cases/mutants, ports compared
mutant-ports:
	python3 formal/mutants/mutant_ports.py --out $(MUTANT_BUILD)/ports --jobs 2
