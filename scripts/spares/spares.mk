# spare cells: the listing with its checks, the routed die with the spares
# marked, and the DAC stage with its grid and wiring
SPARES_DIR ?= build/spares
SPARES_PLACED ?= build/flow/place.odb
# the DAC stage along the east core edge, um
DAC_STAGE_AREA = 2740 1790 2960 2620

.PHONY: spares

spares:
	@mkdir -p $(SPARES_DIR)
	openroad -python -no_splash -exit scripts/spares/list.py $(DATABASE) $(SPARES_PLACED) $(SPARES_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(DATABASE) IMAGE_FILE=$(abspath $(SPARES_DIR))/routed_spares.png \
	    openroad -no_splash -exit scripts/spares/image.tcl > $(SPARES_DIR)/image.log 2>&1 \
	    || { tail -5 $(SPARES_DIR)/image.log; false; }
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(DATABASE) IMAGE_FILE=$(abspath $(SPARES_DIR))/dac_stage.png \
	    IMAGE_AREA='$(DAC_STAGE_AREA)' IMAGE_RESOLUTION=0.4 \
	    openroad -no_splash -exit scripts/spares/image.tcl > $(SPARES_DIR)/image_dac.log 2>&1 \
	    || { tail -5 $(SPARES_DIR)/image_dac.log; false; }
	@echo "spares: $(SPARES_DIR)/spares.tsv, clusters.tsv, routed_spares.png and dac_stage.png"

# Fitness trial, not part of a release: one spare NAND2 and one spare flop
# joined to nets beside their cluster in metal only on a copy of the final
# database, its GDS, and sign-off's frozen, routing and DRC checks against
# the base (signoff/barberry_exc_spare_trial.toml), at four threads so that
# it can run beside sign-off.
SPARE_TRIAL_DIR = build/spare_trial

.PHONY: spare-trial

spare-trial: FLOW_THREADS = 4
spare-trial: SIGNOFF_CORES = 4
spare-trial:
	@rm -rf $(SPARE_TRIAL_DIR) && mkdir -p $(SPARE_TRIAL_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spares/trial.tcl RUN_LOG_NAME_STEM=spare_trial \
	    FLOW_DIR=$(CURDIR)/$(FLOW_DIR) TRIAL_DIR=$(CURDIR)/$(SPARE_TRIAL_DIR) \
	    > $(SPARE_TRIAL_DIR)/trial.log 2>&1 || { tail -20 $(SPARE_TRIAL_DIR)/trial.log; false; }
	@grep '^trial:' $(SPARE_TRIAL_DIR)/trial.log
	$(call gds_from_def,$(SPARE_TRIAL_DIR))
	$(SIGNOFF) run signoff/barberry_exc_spare_trial.toml -j $(SIGNOFF_CORES) --only frozen,routing,drc \
	    --out build/signoff/spare_trial
