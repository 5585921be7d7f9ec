# run from the repository root: make -f scripts/mutant_proofs/Makefile
BUILD ?= build/mutant_proofs
PROVE := python3 scripts/mutant_proofs/prove.py --build $(BUILD)

.PHONY: all cell_ilv_write_start cell_ilv_b_valid selftest

all: cell_ilv_write_start selftest

cell_ilv_write_start:
	$(PROVE) $@

# both copies in one miter, which abc pdr left open after 48 minutes
cell_ilv_b_valid:
	$(PROVE) $@ --timeout 3600

# each proof path must report a mutant that it cannot accept
selftest:
	$(PROVE) cell_ilv_write_start_broken --expect fail
	$(PROVE) cell_ilv_clear_step --expect fail
