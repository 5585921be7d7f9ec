# offset-binary ECO on the routed database of release 1.0

ECO_NAME := offset_binary
ECO_DIR := build/eco/$(ECO_NAME)
ECO_SCRIPTS := eco/$(ECO_NAME)
ECO_CONFIG := signoff/barberry_exc_$(ECO_NAME).toml
ECO_PATCHES := $(wildcard $(ECO_SCRIPTS)/*.patch)
ECO_COPIED = $(sort $(shell find rtl tb model tests/units tests/cases -type f -not -path '*/__pycache__/*')) design.json

# a stage reruns only when the hash of its inputs' names and contents changes
define eco_stage
	@mkdir -p $(ECO_DIR)
	@sum=$$(for file in $(2); do echo "$$file"; cat "$$file"; done | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_DIR)/$(1).stamp ] && [ "$$sum" = "$$(cat $(ECO_DIR)/$(1).stamp)" ]; then \
	    echo "eco $(1): inputs unchanged"; \
	else \
	    rm -f $(ECO_DIR)/$(1).stamp && $(3) && echo "$$sum" > $(ECO_DIR)/$(1).stamp && echo "eco $(1): written"; \
	fi
endef

.PHONY: eco-src eco-synth eco-cones eco-edit eco-place eco-route eco-final eco-units eco-bench eco-mutants

eco-src:
	$(call eco_stage,src,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_SCRIPTS)/apply.sh, \
	    ECO_DIR=$(ECO_DIR) bash $(ECO_SCRIPTS)/apply.sh > $(ECO_DIR)/src.log 2>&1 || { cat $(ECO_DIR)/src.log; false; })

# the patched RTL through the flow's own synthesis
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs NUM_CORES=$(FLOW_THREADS)
ECO_RTL = $(sort $(wildcard $(ECO_DIR)/src/rtl/*.sv))

# Only the RTL and its patch feed synthesis, so that a change of the bench
# leaves the layout alone.
eco-synth: eco-src
	$(call eco_stage,synth,$(sort $(wildcard rtl/*.sv)) $(ECO_SCRIPTS)/rtl.patch flow/config.mk, \
	    $(ECO_ORFS) clean_synth > /dev/null && \
	    $(ECO_ORFS) synth VERILOG_FILES="$(abspath $(ECO_RTL))" > $(ECO_DIR)/synth.log 2>&1 && \
	    cp $(ECO_DIR)/orfs/results/ihp-sg13g2/barberry_exc/base/1_synth.odb $(ECO_DIR)/synth.odb && \
	    cp $(ECO_DIR)/orfs/results/ihp-sg13g2/barberry_exc/base/1_2_yosys.v $(ECO_DIR)/synth.v)

# the unit tests that the patches change
ECO_UNITS = spi_regs upconv

eco-units: eco-src
	@set -e; for unit in $(ECO_UNITS); do echo "== $$unit"; bash $(ECO_DIR)/src/tests/units/$$unit/run.sh; done

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-mutants: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_mutants

# the cones of the registers whose next state the patch changes, from the
# resynthesized netlist flattened as the database is
ECO_LIBS = $(PLATFORM_FILES)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_FILES)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
           $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
ECO_REGISTERS = u_core/u_spi_regs/cfg_offset_binary$$_DFFE_PN0P_ u_core/u_spi_regs/rd_hold[1]$$_DFFE_PN0P_

eco-cones: eco-synth
	$(call eco_stage,cones,$(ECO_DIR)/synth.stamp $(ECO_SCRIPTS)/cones.py, \
	    yosys -q -l $(ECO_DIR)/cones.log -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $(ECO_DIR)/synth.v; \
	        hierarchy -top barberry_exc; setattr -mod -unset keep_hierarchy; flatten -separator /; write_json $(ECO_DIR)/flat.json" && \
	    $(PYTHON) $(ECO_SCRIPTS)/cones.py $(ECO_DIR)/flat.json $(ECO_DIR)/cones.tcl '$(word 1,$(ECO_REGISTERS))' '$(word 2,$(ECO_REGISTERS))')

# The edit, place and route steps run on release 1.0's final database. The
# keep-out covers the DAC registers, their delay cells and pad drivers.
ECO_ENV = ECO_DIR=$(CURDIR)/$(ECO_DIR) ECO_START=$(CURDIR)/$(FLOW_DIR)/final.odb \
          ECO_CHAINS=$(CURDIR)/$(FLOW_DIR)/scan_chains.txt \
          ECO_SIBLING='u_core/u_spi_regs/cfg_tx_en$$_DFFE_PN0P_' \
          ECO_NEW_REGISTER='u_core/u_spi_regs/cfg_offset_binary$$_DFFE_PN0P_' \
          ECO_REGISTER_NET=u_core/cfg_offset_binary \
          ECO_DAC_REGISTER='u_core/u_upconv/dac_data[15]$$_DFF_PN0_' \
          ECO_KEEP_OUT_CELLS='u_core/u_upconv/dac_data* dac_data_delay_* dac_pad_driver_* dac_clk_buf_*' \
          ECO_KEEP_OUT_COUNT=46 ECO_KEEP_OUT_MARGIN=10 ECO_MAX_FANOUT=8
eco_run = $(ECO_ENV) ECO_STEPS="$(or $(2),$(1))" $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=eco_$(1) \
          FLOW_DIR=$(CURDIR)/$(FLOW_DIR) > $(ECO_DIR)/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/$(1).log; false; }

eco-edit: eco-cones final
	$(call eco_stage,edit,$(ECO_DIR)/cones.stamp $(FLOW_DIR)/final.stamp $(ECO_SCRIPTS)/eco.tcl $(ECO_SCRIPTS)/dac_nets.tcl flow/scripts/open.tcl,$(call eco_run,edit))

eco-place: eco-edit
	$(call eco_stage,place,$(ECO_DIR)/edit.stamp,$(call eco_run,place))

eco-route: eco-place
	$(call eco_stage,route,$(ECO_DIR)/place.stamp,$(call eco_run,route,route release))

# The GDS is streamed as in the flow's final stage: seal ring and fill on the
# top cell only.
eco-final: eco-route
	$(call eco_stage,final,$(ECO_DIR)/route.stamp flow/scripts/fill.py flow/scripts/gds_finish.py, \
	    $(call eco_run,final) && \
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_FILES)/sg13g2.lyt \
	        --output $(ECO_DIR)/klayout.lyt --lef-files $(PLATFORM_FILES)/lef/sg13g2_tech.lef \
	        $(PLATFORM_FILES)/lef/sg13g2_stdcell.lef $(PLATFORM_FILES)/lef/sg13g2_io.lef \
	        $(PLATFORM_FILES)/lef/bondpad_70x70.lef \
	        $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
	        --reference-dir $(ECO_DIR) --map-files $(wildcard $(PLATFORM_FILES)/*.map) > $(ECO_DIR)/gds.log 2>&1 && \
	    GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=barberry_exc -rd in_def=$(ECO_DIR)/final.def \
	        -rd in_files="$(PLATFORM_FILES)/gds/sg13g2_stdcell.gds $(PLATFORM_FILES)/gds/sg13g2_io.gds \
	            $(PLATFORM_FILES)/gds/bondpad_70x70.gds $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)" \
	        -rd seal_file="" -rd out_file=$(ECO_DIR)/final_merged.gds -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	        -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_DIR)/gds.log 2>&1 && \
	    $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	        -rd input=$(ECO_DIR)/final_merged.gds -rd output=$(ECO_DIR)/final_seal.gds >> $(ECO_DIR)/gds.log 2>&1 && \
	    $(KLAYOUT_KIT) -r flow/scripts/fill.py -rd input=$(ECO_DIR)/final_seal.gds \
	        -rd output=$(ECO_DIR)/final_fill.gds >> $(ECO_DIR)/gds.log 2>&1 && \
	    $(KLAYOUT_KIT) -r flow/scripts/gds_finish.py -rd input=$(ECO_DIR)/final_fill.gds \
	        -rd output=$(ECO_DIR)/final.gds -rd top=barberry_exc >> $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/gds.log; false; })

# the DAC stage against release 1.0: its wires, and the clock arrival of each
# DAC register at both corners on the sign-off parasitics of each run. The
# reference stage extracts release 1.0's database with the sign-off's own
# extraction (signoff's parasitics check alone) and runs make dac-timing on
# it, so that a clean checkout needs no sign-off run of release 1.0.
ECO_SPEF_DIR ?= build/signoff/eco_func/parasitics
ECO_REFERENCE := build/signoff/eco_reference
RELEASE_SPEF_DIR ?= $(ECO_REFERENCE)/parasitics
RELEASE_DAC_BUILD ?= $(ECO_DIR)/release_dac_timing
# (a variable, since a comma in the stage's command would split its argument)
ECO_REFERENCE_CHECKS := lock,design,parasitics

.PHONY: eco-reference eco-dac-stage signoff-eco record-eco eco-pictures

eco-reference: final
	$(call eco_stage,reference,$(FLOW_DIR)/final.stamp $(CONFIG) signoff/barberry_exc.limits.toml $(wildcard scripts/dac_timing/*), \
	    $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D variant=func --only $(ECO_REFERENCE_CHECKS) --out $(ECO_REFERENCE) \
	        > $(ECO_DIR)/reference.log 2>&1 && \
	    ls $(ECO_REFERENCE)/parasitics/slow*.spef $(ECO_REFERENCE)/parasitics/fast*.spef >> $(ECO_DIR)/reference.log && \
	    $(MAKE) --no-print-directory dac-timing DATABASE=$(FLOW_DIR)/final.odb SPEF_DIR=$(ECO_REFERENCE)/parasitics \
	        DAC_BUILD=$(RELEASE_DAC_BUILD) >> $(ECO_DIR)/reference.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/reference.log; false; })

eco-dac-stage: eco-reference
	@mkdir -p $(ECO_DIR)/dac_stage
	@set -e; for corner in slow fast; do \
	    DAC_DB=$(FLOW_DIR)/final.odb DAC_CORNER=$$corner DAC_SPEF=$$(ls $(RELEASE_SPEF_DIR)/$$corner*.spef) \
	        DAC_OUT=$(ECO_DIR)/dac_stage/release_$$corner.tsv openroad -no_init -no_splash -exit $(ECO_SCRIPTS)/dac_stage.tcl \
	        > $(ECO_DIR)/dac_stage/release_$$corner.log 2>&1 & \
	    DAC_DB=$(ECO_DIR)/final.odb DAC_CORNER=$$corner DAC_SPEF=$$(ls $(ECO_SPEF_DIR)/$$corner*.spef) \
	        DAC_OUT=$(ECO_DIR)/dac_stage/eco_$$corner.tsv openroad -no_init -no_splash -exit $(ECO_SCRIPTS)/dac_stage.tcl \
	        > $(ECO_DIR)/dac_stage/eco_$$corner.log 2>&1 & \
	done; wait
	$(PYTHON) $(ECO_SCRIPTS)/dac_stage.py $(FLOW_DIR)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/dac_stage \
	    $(RELEASE_DAC_BUILD) $(ECO_DIR)/checks/dac_timing

# The ECO's whole sign-off: both variants, the power and IR runs as in
# release 1.0, and the project's checks on the ECO's database.
ECO_CHECKS = measure scan-sim xcheck-netlist bist-sim dac-timing fill-timing eco-dac-stage

# The variants run side by side on half the cores each, the second one
# ECO_STAGGER seconds after the first, so that their layout checks (drc and
# lvs, at the end of each run and the largest in memory) do not meet. Then
# the power and IR runs go two at a time beside the project checks.
ECO_STAGGER ?= 1200
ECO_VARIANT_CORES ?= 7

signoff-eco: eco-final eco-reference
	@mkdir -p build/signoff $(ECO_DIR)/checks; start=$$(date +%s); status=0; delay=0; \
	for variant in $(SIGNOFF_VARIANTS); do \
	    rm -f build/signoff/eco_$$variant.status; \
	    ( sleep $$delay; $(SIGNOFF) run $(ECO_CONFIG) -j $(ECO_VARIANT_CORES) -D variant=$$variant $(SIGNOFF_FLAGS) \
	        --out build/signoff/eco_$$variant > build/signoff/eco_$$variant.log 2>&1; \
	      echo $$? > build/signoff/eco_$$variant.status ) & \
	    delay=$$((delay + $(ECO_STAGGER))); \
	done; wait; \
	for variant in $(SIGNOFF_VARIANTS); do \
	    tail -2 build/signoff/eco_$$variant.log; \
	    [ "$$(cat build/signoff/eco_$$variant.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	( n=0; for run in $(POWER_RUNS); do \
	    variant=$${run%%:*}; corner=$${run#*:}; out=eco_$$variant; \
	    case $$corner in typ*) out=eco_$${variant}_typ ;; esac; \
	    rm -f build/signoff/$$out.status; \
	    ( $(SIGNOFF) run $(ECO_CONFIG) -D variant=$$variant -D power_corner=$$corner --only power,ir \
	        --out build/signoff/$$out > build/signoff/$$out.log 2>&1; echo $$? > build/signoff/$$out.status ) & \
	    n=$$((n + 1)); [ $$((n % 2)) -ne 0 ] || wait; \
	done; wait ) & power=$$!; \
	for check in $(ECO_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check NETLIST=$(ECO_DIR)/final.odb DATABASE=$(ECO_DIR)/final.odb \
	        GDS=$(ECO_DIR)/final.gds SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt SPEF_DIR=$(ECO_SPEF_DIR) \
	        MEASURE_SPEF_DIR=$(ECO_SPEF_DIR) DAC_BUILD=$(ECO_DIR)/checks/dac_timing FILL_BUILD=$(ECO_DIR)/checks/fill_timing \
	        BIST_BUILD=$(ECO_DIR)/checks/bist_sim > $(ECO_DIR)/checks/$$check.log 2>&1 || status=1; \
	    tail -2 $(ECO_DIR)/checks/$$check.log; \
	done; \
	wait $$power; \
	for run in $(POWER_RUNS); do \
	    variant=$${run%%:*}; corner=$${run#*:}; out=eco_$$variant; \
	    case $$corner in typ*) out=eco_$${variant}_typ ;; esac; \
	    tail -3 build/signoff/$$out.log; \
	    [ "$$(cat build/signoff/$$out.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	echo "signoff-eco: $$(( ($$(date +%s) - start) / 60 )) minutes, exit $$status"; \
	exit $$status

# runs/signoff.csv rows of the ECO's configuration, one variant after the
# other; frozen gives the figures of the ECO's goals
ECO_RECORD_CHECKS := $(RECORD_CHECKS),frozen

record-eco: eco-final
	@status=0; for variant in $(SIGNOFF_VARIANTS); do \
	    $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) -D variant=$$variant --record --only $(ECO_RECORD_CHECKS) \
	        --out build/signoff/eco_record_$$variant || status=1; \
	done; exit $$status

# pictures for the run record: both routed dies, the ECO's new cells
# highlighted, and the DAC stage at bit 15 with the supply grid
ECO_DAC_AREA = 2740 1790 2960 2620

eco-pictures:
	@mkdir -p $(ECO_DIR)/pictures
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_DIR)/final.odb IMAGE_FILE=$(CURDIR)/$(ECO_DIR)/pictures/release_routed.png \
	    openroad -no_splash -exit $(ECO_SCRIPTS)/image.tcl > $(ECO_DIR)/pictures/release_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(ECO_DIR)/final.odb IMAGE_FILE=$(CURDIR)/$(ECO_DIR)/pictures/eco_routed.png \
	    IMAGE_MARK=$(CURDIR)/$(ECO_DIR)/added_cells.txt openroad -no_splash -exit $(ECO_SCRIPTS)/image.tcl > $(ECO_DIR)/pictures/eco_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(ECO_DIR)/final.odb IMAGE_FILE=$(CURDIR)/$(ECO_DIR)/pictures/eco_dac_stage.png \
	    IMAGE_AREA='$(ECO_DAC_AREA)' IMAGE_RESOLUTION=0.4 IMAGE_MARK=$(CURDIR)/$(ECO_DIR)/added_cells.txt \
	    openroad -no_splash -exit $(ECO_SCRIPTS)/image.tcl > $(ECO_DIR)/pictures/eco_dac_stage.log 2>&1
