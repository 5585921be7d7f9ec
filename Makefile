# barberry_exc build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/barberry_exc.toml

.PHONY: all lint check units vectors bench mutants mutant-proofs early signoff record ci clean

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

# The whole check of both sign-off variants, func and shift, on one
# database and GDS; then the power and IR drop of capture and BIST, the
# typical corner's power and IR drop of func and shift for the record, and
# the project's own checks on the same database. Every step runs, and the
# target fails if any did. SIGNOFF_FLAGS=--release applies the release bars,
# which compare the figures with runs/signoff.csv. The variants run one after
# the other: each holds about 17 GB, and two side by side with a power run
# beside them were stopped by the out-of-memory killer on a 48 GB machine.
SIGNOFF_VARIANTS = func shift
POWER_RUNS = capture:slow_1p08V_125C bist:slow_1p08V_125C func:typ_1p20V_25C shift:typ_1p20V_25C
PROJECT_CHECKS = measure scan-sim xcheck-netlist bist-sim dac-timing port-timing fill-timing antenna-gds
SIGNOFF_CORES ?= 14

signoff: final
	@mkdir -p build/signoff; start=$$(date +%s); status=0; \
	for variant in $(SIGNOFF_VARIANTS); do \
	    $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D variant=$$variant $(SIGNOFF_FLAGS) --out build/signoff/$$variant \
	        > build/signoff/$$variant.log 2>&1 || status=1; \
	    tail -2 build/signoff/$$variant.log; \
	done; \
	for run in $(POWER_RUNS); do \
	    variant=$${run%%:*}; corner=$${run#*:}; out=$$variant; \
	    case $$corner in typ*) out=$${variant}_typ ;; esac; \
	    $(SIGNOFF) run $(CONFIG) -D variant=$$variant -D power_corner=$$corner --only power,ir \
	        --out build/signoff/$$out > build/signoff/$$out.log 2>&1 || status=1; \
	    tail -3 build/signoff/$$out.log; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check NETLIST=build/flow/final.odb || status=1; \
	done; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, exit $$status"; \
	exit $$status

# runs/signoff.csv from the checks that give the recorded figures, one
# variant after the other, since both write the same file
RECORD_CHECKS = lock,design,bench,size,placement,routing,power,ir,corners,parasitics,slack,sdc,constrained,exceptions,goals,record

record: final
	@status=0; for variant in $(SIGNOFF_VARIANTS); do \
	    $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D variant=$$variant --record --only $(RECORD_CHECKS) \
	        --out build/signoff/record_$$variant || status=1; \
	done; exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/flow build/signoff build/handoff

include flow/flow.mk
include scripts/checks.mk
include scripts/handoff/handoff.mk
include scripts/fill_timing/fill_timing.mk
include scripts/spares/spares.mk
