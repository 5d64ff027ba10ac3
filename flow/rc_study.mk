# ============================================================================
# rc_study.mk
# Wire environments and routed trees against the estimate
# ============================================================================

# Both studies read the databases as they stand, like the delay check, and
# write only to their own folder.
STUDY_DIR := $(CHECKS_DIR)/rc-study

# $(call route_estimate,LEVEL) writes the guides and the estimate SPEF of the
# level's global-route database.
route_estimate = GUIDE_LEVEL=$(LEVEL_$(1)) GUIDE_DB=$(call stage_db,$(1),route/2_global.odb) \
                 GUIDE_SDC=constraints/$(LEVEL_$(1)).func.sdc GUIDE_RC=$(RC_TABLE_$(LEVEL_$(1))) \
                 GUIDE_PARTITION_LIB=$(call partition_lib,$(1),SS) \
                 GUIDE_OUT=$(STUDY_DIR)/$(LEVEL_$(1)).guide GUIDE_SPEF=$(STUDY_DIR)/$(LEVEL_$(1))_estimate.spef \
                 $(PNR) scripts/route_estimate.tcl > $(STUDY_DIR)/$(LEVEL_$(1))_guides.log 2>&1 \
                 || { tail -n 20 $(STUDY_DIR)/$(LEVEL_$(1))_guides.log; exit 1; }

# $(call study_delays,LEVEL) writes the extracted and estimated wire delays.
study_delays = $(call net_delays,$(1),DELAY_DB=$(call final_file,$(1),odb) \
                   DELAY_SPEF=$(RC_DIR)/$(LEVEL_$(1)).spef,$(STUDY_DIR)/$(LEVEL_$(1))_extracted.tsv) && \
               $(call net_delays,$(1),DELAY_DB=$(call stage_db,$(1),route/2_global.odb) \
                   DELAY_RC=$(RC_TABLE_$(LEVEL_$(1))),$(STUDY_DIR)/$(LEVEL_$(1))_estimated.tsv)

# ----------------------------------------------------------------------------
# M6 over the lanes and over the core
# ----------------------------------------------------------------------------

# The first pass fits M6 and M7 once for the whole top and once for each of
# the two environments, and writes copies of the top's layer values with M6
# or M7 at the lane value. The wire delay is close to linear in each
# layer's value, so the delays with those copies give each net's delay for
# any pair of values, and the second pass counts the nets that the delay
# check would find outside.
ENVIRONMENT_ARGS = --def $(call final_file,top,def) --lane-lef $(LANE_VIEWS_DIR)/cmp_lane.lef \
                   --guides $(STUDY_DIR)/kotare_cmp.guide --estimates $(ESTIMATE_DIR)/kotare_cmp \
                   --spef $(RC_DIR)/kotare_cmp.spef --table $(LAYER_TABLE) --rc $(RC_TABLE_kotare_cmp) \
                   --check-length $(RC_MIN_LENGTH_UM) --tolerance $(RC_TOLERANCE_PCT) \
                   --nets $(STUDY_DIR)/m6_nets.tsv

rc-environments: $(RC_DIR)/kotare_cmp.spef
	@mkdir -p $(STUDY_DIR) $(ESTIMATE_DIR)
	@$(call layer_estimates,top,$(LAYER_TABLE))
	@$(call route_estimate,top)
	@$(call study_delays,top)
	@python3 scripts/wire_environments.py $(ENVIRONMENT_ARGS) --moved $(STUDY_DIR)/moved > /dev/null
	@$(foreach layer,M6 M7,$(call net_delays,top,DELAY_DB=$(call stage_db,top,route/2_global.odb) \
	    DELAY_RC=$(STUDY_DIR)/moved/rc_$(layer).tcl,$(STUDY_DIR)/moved/estimated_$(layer).tsv);)
	python3 scripts/wire_environments.py $(ENVIRONMENT_ARGS) \
	    --delays $(STUDY_DIR)/kotare_cmp_estimated.tsv $(STUDY_DIR)/moved/estimated_M6.tsv \
	    $(STUDY_DIR)/moved/estimated_M7.tsv $(STUDY_DIR)/kotare_cmp_extracted.tsv \
	    | tee $(STUDY_DIR)/environments.rpt

# ----------------------------------------------------------------------------
# Estimated trees against routed ones
# ----------------------------------------------------------------------------

route-trees-lane: $(RC_DIR)/cmp_lane.spef
route-trees-top: $(RC_DIR)/kotare_cmp.spef

route-trees-%:
	@mkdir -p $(STUDY_DIR)
	@$(call route_estimate,$*)
	@$(call study_delays,$*)
	python3 scripts/route_trees.py --level $(LEVEL_$*) --def $(call final_file,$*,def) \
	    --guides $(STUDY_DIR)/$(LEVEL_$*).guide --estimate-spef $(STUDY_DIR)/$(LEVEL_$*)_estimate.spef \
	    --spef $(RC_DIR)/$(LEVEL_$*).spef --estimated $(STUDY_DIR)/$(LEVEL_$*)_estimated.tsv \
	    --extracted $(STUDY_DIR)/$(LEVEL_$*)_extracted.tsv --min-length $(RC_MIN_LENGTH_UM) \
	    --tolerance $(RC_TOLERANCE_PCT) --report $(STUDY_DIR)/trees_$(LEVEL_$*).rpt

route-trees: route-trees-lane route-trees-top

.PHONY: rc-environments route-trees
