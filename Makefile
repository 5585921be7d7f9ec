# barberry_exc build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/barberry_exc.toml

.PHONY: all lint check units vectors bench mutants mutant-proofs early signoff ci clean

all: grt

# the pad ring is left out: the kit's pad models drive their pins both ways
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module exc_core \
	  tests/units/pdk_models.vlt $$($(PYTHON) scripts/design_files.py rtl) $$($(PYTHON) scripts/design_files.py models)

check:
	bash scripts/ci_check.sh

units:
	@set -e; for t in tests/units/*/run.sh; do echo "== $$t"; bash $$t; done

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# the survivors that no port can see, proved at the unit
mutant-proofs:
	$(MAKE) --no-print-directory -f scripts/mutant_proofs/Makefile

early: build/flow/place.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/place.odb --out build/signoff/early

# The whole check on the final layout, the shift peak's power and IR drop,
# the test modes' power, then the project's own checks on the same database.
# Every step runs, and the target fails if any did. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv, the figures that later runs are held to.
signoff: final
	@mkdir -p build/signoff; start=$$(date +%s); status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/func || status=1; \
	$(SIGNOFF) run $(CONFIG) -D variant=shift --only power,ir --out build/signoff/shift || status=1; \
	for variant in capture bist; do \
	    $(SIGNOFF) run $(CONFIG) -D variant=$$variant --only power --out build/signoff/$$variant || status=1; \
	done; \
	for check in measure scan-sim xcheck-netlist bist-sim dac-timing; do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check NETLIST=build/flow/final.odb || status=1; \
	done; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, exit $$status"; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include scripts/checks.mk
