# project checks beside signoff

NETLIST ?= build/flow/synth.v
DATABASE ?= build/flow/final.odb
SCAN_CHAINS ?= build/flow/scan_chains.txt

.PHONY: xcheck-rtl xcheck-netlist measure scan-sim checks-selftest

xcheck-rtl:
	bash scripts/xcheck/run.sh rtl

xcheck-netlist:
	bash scripts/xcheck/run.sh netlist $(NETLIST)

measure:
	bash scripts/measure/run.sh $(DATABASE)

scan-sim:
	bash scripts/scan_sim/run.sh $(DATABASE) $(SCAN_CHAINS)

checks-selftest:
	bash scripts/checks_selftest.sh

# memory bist through the tap, and the dac window for the board
SPEF_DIR ?= build/signoff/func/parasitics
DAC_SPEF ?= $(firstword $(wildcard $(SPEF_DIR)/slow*.spef)) $(firstword $(wildcard $(SPEF_DIR)/fast*.spef))

.PHONY: bist-sim dac-timing port-timing

bist-sim:
	bash scripts/bist_sim/run.sh $(DATABASE)

dac-timing:
	bash scripts/dac_timing/run.sh $(DATABASE) $(DAC_SPEF)

# the SPI and TAP budgets from their clocks' edges, and the scan enable in capture
port-timing:
	bash scripts/port_timing/run.sh $(DATABASE) $(DAC_SPEF)

# placed setup slack of every mode and corner within 5% of the period
PLACE_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,build/flow/reports/place_$(mode)_$(corner).log))

# antenna ratios of the final GDS, with the gates and metal inside the SRAMs
# and pads (about half an hour and more on the whole die)
GDS ?= build/flow/final.gds
.PHONY: antenna-gds

antenna-gds:
	bash scripts/antenna_gds/run.sh $(GDS) barberry_exc build/antenna_gds

.PHONY: placement-timing

placement-timing: place
	$(MAKE) --no-print-directory flow-reports REPORT_STAGE=place
	$(PYTHON) scripts/placement_timing/check.py $(PLACE_REPORTS)

# which endpoints the reset bound covers before global routing and on the
# final database (a report, not a check)
.PHONY: reset-reach

reset-reach:
	bash scripts/reset_reach/run.sh build/flow/cts.odb $(DATABASE)
