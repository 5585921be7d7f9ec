# setup and hold with the capacitance of the GDS fill

DATABASE ?= build/flow/final.odb
GDS ?= build/flow/final.gds
SPEF_DIR ?= build/signoff/func/parasitics

.PHONY: fill-timing

fill-timing:
	bash scripts/fill_timing/run.sh $(DATABASE) $(GDS) $(SPEF_DIR)
