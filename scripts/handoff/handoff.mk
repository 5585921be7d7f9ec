# hand-off views, from the final database and sign-off's extraction

DATABASE ?= build/flow/final.odb
GDS ?= build/flow/final.gds
SPEF_DIR ?= build/signoff/func/parasitics
HANDOFF_DIR ?= build/handoff
# the header names the database and the commit of the checkout that built it
PINOUT_SOURCE ?= $(DATABASE) of commit $(shell git rev-parse --short HEAD)

.PHONY: handoff pinout

handoff:
	bash scripts/handoff/run.sh $(DATABASE) $(GDS) $(SPEF_DIR) $(HANDOFF_DIR)

pinout:
	PINOUT_SOURCE="$(PINOUT_SOURCE)" openroad -python -no_splash -exit \
	    scripts/handoff/pinout.py $(DATABASE) $(GDS) doc/pinout.rst
