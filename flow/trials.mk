# ----------------------------------------------------------------------
# trials.mk                   Routed trials outside the flow
# ----------------------------------------------------------------------

.PHONY: trunk-trial

# ======================================================================
# Wide clock trunk
# ======================================================================

# Each option is name:M6 width:M7 width:bar vias, widths in multiples of
# the layer minimum
TRUNK_TRIAL_DIR     := build/trials/trunk
TRUNK_TRIAL_OPTIONS := w1:1:1:0 w5:5:5:0 w5_bar:5:5:1 w9_bar:9:9:1
TRUNK_TRIAL_THREADS ?= 4
TRUNK_TRIAL_DRC     := $(PLATFORM_DIR)/drc/asap7.lydrc

trunk-trial:
	mkdir -p $(TRUNK_TRIAL_DIR)
	for option in $(TRUNK_TRIAL_OPTIONS); do \
	  IFS=: read name m6 m7 bars <<< "$$option"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_DIR=$(TRUNK_TRIAL_DIR) TRIAL_OPTION=$$name \
	  TRIAL_WIDTH_M6=$$m6 TRIAL_WIDTH_M7=$$m7 TRIAL_BARS=$$bars \
	    openroad -no_init -no_splash -exit -threads $(TRUNK_TRIAL_THREADS) flow/trials/trunk_trial.tcl \
	    > $(TRUNK_TRIAL_DIR)/$$name.log 2>&1 || { tail -20 $(TRUNK_TRIAL_DIR)/$$name.log; exit 1; }; \
	  PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_DIR=$(TRUNK_TRIAL_DIR) TRIAL_OPTION=$$name \
	    $(PYTHON) flow/trials/trunk_gds.py > $(TRUNK_TRIAL_DIR)/$${name}_gds.log 2>&1; \
	  klayout -b -r $(TRUNK_TRIAL_DRC) -rd in_gds=$(CURDIR)/$(TRUNK_TRIAL_DIR)/$$name.gds \
	    -rd report_file=$(CURDIR)/$(TRUNK_TRIAL_DIR)/$${name}_drc.lyrdb > $(TRUNK_TRIAL_DIR)/$${name}_drc.log 2>&1; \
	done
	TRIAL_DIR=$(TRUNK_TRIAL_DIR) $(PYTHON) flow/trials/trunk_markers.py \
	  $(foreach option,$(TRUNK_TRIAL_OPTIONS),$(firstword $(subst :, ,$(option)))) \
	  | tee $(TRUNK_TRIAL_DIR)/trunk_markers.rpt
	PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_DIR=$(TRUNK_TRIAL_DIR) \
	  openroad -no_init -no_splash -exit -threads $(TRUNK_TRIAL_THREADS) flow/trials/trunk_estimate.tcl \
	  > $(TRUNK_TRIAL_DIR)/estimate.log 2>&1 || { tail -20 $(TRUNK_TRIAL_DIR)/estimate.log; exit 1; }
	cat $(TRUNK_TRIAL_DIR)/trunk_estimate.rpt

# ======================================================================
# Short global route
# ======================================================================

# A few congestion passes on a placed or clock-tree database, to judge a
# placement change by where it overflows
GROUTE_TRIAL_DB     ?= $(SLICE_DIR)/3_3_dplace.odb
GROUTE_TRIAL_NAME   ?= $(notdir $(basename $(GROUTE_TRIAL_DB)))
GROUTE_TRIAL_PASSES ?= 3
GROUTE_TRIAL_DIR    := build/trials/groute

.PHONY: groute-trial
groute-trial:
	mkdir -p $(GROUTE_TRIAL_DIR)
	SLICE_IN_DB=$(GROUTE_TRIAL_DB) TRIAL_PASSES=$(GROUTE_TRIAL_PASSES) \
	  TRIAL_REPORT=$(GROUTE_TRIAL_DIR)/$(GROUTE_TRIAL_NAME).rpt \
	  $(SLICE_OPENROAD) flow/trials/groute_trial.tcl > $(GROUTE_TRIAL_DIR)/$(GROUTE_TRIAL_NAME).log 2>&1 || \
	  { tail -20 $(GROUTE_TRIAL_DIR)/$(GROUTE_TRIAL_NAME).log; exit 1; }
	$(PYTHON) flow/trials/congestion_map.py $(GROUTE_TRIAL_DIR)/$(GROUTE_TRIAL_NAME).rpt \
	  | tee $(GROUTE_TRIAL_DIR)/$(GROUTE_TRIAL_NAME)_map.txt
