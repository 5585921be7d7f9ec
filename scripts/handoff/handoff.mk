# hand-off views, from the final database and sign-off's extraction

DATABASE ?= build/flow/final.odb
GDS ?= build/flow/final.gds
SPEF_DIR ?= build/signoff/func/parasitics
HANDOFF_DIR ?= build/handoff
PINOUT_SOURCE ?= $(DATABASE)

.PHONY: handoff pinout

handoff:
	bash scripts/handoff/run.sh $(DATABASE) $(GDS) $(SPEF_DIR) $(HANDOFF_DIR)

pinout:
	PINOUT_SOURCE="$(PINOUT_SOURCE)" openroad -python -no_splash -exit \
	    scripts/handoff/pinout.py $(DATABASE) $(GDS) doc/pinout.rst
