# ============================================================================
# release_2_0.mk
# Release 2.0: the 1.2 GHz speed grade, the lane and the top laid out again
# ============================================================================

# Both levels are built from the 1.4 sources, with the 2.0 changes, in
# folders of their own, by the stage scripts of 1.0 to 1.3 with the
# settings of flow/config/release-2.0.tcl and the 833.3 ps constraints.
R20_LANE        := cmp_lane-2.0
R20_TOP         := kotare_cmp-2.0
R20_LANE_BUILD  := build/$(R20_LANE)
R20_TOP_BUILD   := build/$(R20_TOP)
R20_SRC         := $(R20_TOP_BUILD)/src
R20_RTL_PATCHES := eco/release-2.0-rtl.patch
R20_TB_PATCHES  := eco/release-2.0-tb.patch
R20_PATCHES     := $(R14_PATCHES) $(R20_RTL_PATCHES) $(R20_TB_PATCHES)
R20_SETTINGS    := flow/config/release-2.0.tcl flow/config/release-1.3.tcl

R20_LANE_DESIGN := designs/$(R20_LANE).json
R20_TOP_DESIGN  := designs/$(R20_TOP).json
R20_LANE_FILES  := $(call design_files,$(R20_LANE_DESIGN))
R20_TOP_FILES   := $(call design_files,$(R20_TOP_DESIGN))

R20_LANE_SDC      := constraints/cmp_lane-2.0.func.sdc
R20_LANE_SHIFT    := constraints/cmp_lane.shift.sdc
R20_LANE_SCAN_SDC := constraints/cmp_lane-2.0.scan_view.sdc
R20_TOP_SDC       := constraints/kotare_cmp-2.0.func.sdc
R20_TOP_SHIFT     := constraints/kotare_cmp-2.0.shift.sdc

R20_LANE_SYNTH   := $(R20_LANE_BUILD)/synth
R20_LANE_PLACE   := $(R20_LANE_BUILD)/place
R20_LANE_FINAL   := $(R20_LANE_BUILD)/final
R20_LANE_NETLIST := $(R20_LANE_SYNTH)/cmp_lane.v
R20_TOP_SYNTH    := $(R20_TOP_BUILD)/synth
R20_TOP_PLACE    := $(R20_TOP_BUILD)/place
R20_TOP_FINAL    := $(R20_TOP_BUILD)/final
R20_TOP_NETLIST  := $(R20_TOP_SYNTH)/kotare_cmp.v

R20_LANE_VIEWS      := $(addprefix $(R20_LANE_FINAL)/,cmp_lane.lef cmp_lane_SS.lib cmp_lane_TT.lib cmp_lane_FF.lib)
R20_LANE_SCAN_VIEWS := $(foreach corner,SS TT FF,$(R20_LANE_FINAL)/cmp_lane_scan_$(corner).lib)
R20_LANE_GDS        := $(R20_LANE_FINAL)/cmp_lane.gds
R20_TOP_VIEWS       := $(addprefix $(R20_TOP_FINAL)/,kotare_cmp.lef kotare_cmp_SS.lib kotare_cmp_TT.lib \
                           kotare_cmp_FF.lib)

# The placed lane's views let the top be placed before the lane is routed
# (R20_LANE_VIEW_DIR=$(R20_LANE_PLACE)); a release build reads the final
# ones.
R20_LANE_VIEW_DIR ?= $(R20_LANE_FINAL)
R20_TOP_LANE_VIEWS = $(if $(filter $(R20_LANE_PLACE),$(R20_LANE_VIEW_DIR)), \
                         $(addprefix $(R20_LANE_PLACE)/,cmp_lane.lef cmp_lane_SS.lib cmp_lane_FF.lib), \
                         $(R20_LANE_VIEWS) $(R20_LANE_SCAN_VIEWS))

DESIGN_OF_$(R20_LANE) := cmp_lane
DESIGN_OF_$(R20_TOP)  := kotare_cmp
NETLIST_$(R20_LANE)   := $(R20_LANE_NETLIST)
NETLIST_$(R20_TOP)    := $(R20_TOP_NETLIST)
SDC_OF_$(R20_LANE)    := $(R20_LANE_SDC)
SDC_OF_$(R20_TOP)     := $(R20_TOP_SDC)
SETTINGS_$(R20_LANE)   = $(LANE_SETTINGS) $(R20_SETTINGS)
SETTINGS_$(R20_TOP)    = $(TOP_SETTINGS) $(R20_SETTINGS)

# The stages of both folders hash the release's settings, and the top's the
# lane views it reads.
$(R20_LANE_BUILD)/%: private PLACE_SETTINGS := $(PLACE_SETTINGS) $(R20_SETTINGS)
$(R20_TOP_BUILD)/%: private PLACE_SETTINGS := $(PLACE_SETTINGS) $(R20_SETTINGS)
$(R20_TOP_BUILD)/%: export LANE_VIEW_DIR := $(R20_LANE_VIEW_DIR)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The 1.4 sources, with the 2.0 changes applied to a copy.
$(R20_SRC)/inputs.sha: FORCE
	$(call write_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(R20_PATCHES),)

$(R20_SRC)/applied: $(R20_SRC)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb
	cp -r rtl tb $(@D)/
	$(foreach patch,$(R20_PATCHES),patch -d $(@D) -p1 --no-backup-if-mismatch -s < $(patch);)
	touch $@

r20-sources: $(R20_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Both levels with the 833.3 ps constraints, the top with the lane as a
# black box, as for 1.0.
$(R20_LANE_SYNTH)/inputs.sha: FORCE $(TECH) $(R20_SRC)/applied
	$(call write_stamp,$(R20_LANE_FILES) $(R20_LANE_SDC) $(SYNTH_INPUTS) \
	    $(TECH_FILES) $(TECH_DIR)/rc_cmp_lane.tcl,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(R20_LANE_NETLIST): $(R20_LANE_SYNTH)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	printf '%s\n' $(R20_LANE_FILES) > $(@D)/files.txt
	SYNTH_SDC=$(R20_LANE_SDC) $(SYNTH_RUN) cmp_lane $(@D)/files.txt $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -n 40 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.rpt

$(R20_TOP_SYNTH)/inputs.sha: FORCE $(TECH) $(R20_SRC)/applied
	$(call write_stamp,$(R20_TOP_FILES) $(R20_TOP_SDC) $(SYNTH_INPUTS) \
	    $(TECH_FILES) $(TECH_DIR)/rc_kotare_cmp.tcl,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(R20_TOP_NETLIST): $(R20_TOP_SYNTH)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	printf '%s\n' $(R20_TOP_FILES) > $(@D)/files.txt
	LANE_LIB= SYNTH_SDC=$(R20_TOP_SDC) $(SYNTH_RUN) kotare_cmp $(@D)/files.txt $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -n 40 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.rpt

r20-synth: $(R20_LANE_NETLIST) $(R20_TOP_NETLIST)

# ----------------------------------------------------------------------------
# Lane floorplan, macros and grid; later stages are the shared rules
# ----------------------------------------------------------------------------

$(R20_LANE_PLACE)/1_floorplan.sha: FORCE $(TECH) $(R20_LANE_NETLIST)
	$(call stage_stamp,flow/lane_floorplan.tcl $(R20_LANE_NETLIST) $(R20_LANE_SDC) $(PLACE_SETTINGS))

$(R20_LANE_PLACE)/1_floorplan.odb: $(R20_LANE_PLACE)/1_floorplan.sha
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,$(R20_LANE),flow/lane_floorplan.tcl,$(@D),1_floorplan)

$(R20_LANE_PLACE)/2_macros.sha: FORCE $(TECH) $(R20_LANE_PLACE)/1_floorplan.sha
	$(call stage_stamp,flow/lane_macros.tcl $(PLACE_SETTINGS) $(R20_LANE_PLACE)/1_floorplan.sha)

$(R20_LANE_PLACE)/2_macros.odb: $(R20_LANE_PLACE)/2_macros.sha | $(R20_LANE_PLACE)/1_floorplan.odb
	$(call layout_stage,$(R20_LANE),flow/lane_macros.tcl,$(@D),2_macros)

$(R20_LANE_PLACE)/3_power.sha: FORCE $(TECH) $(R20_LANE_PLACE)/2_macros.sha
	$(call stage_stamp,flow/lane_power.tcl $(PLACE_SETTINGS) $(R20_LANE_PLACE)/2_macros.sha)

$(R20_LANE_PLACE)/3_power.odb: $(R20_LANE_PLACE)/3_power.sha | $(R20_LANE_PLACE)/2_macros.odb
	$(call layout_stage,$(R20_LANE),flow/lane_power.tcl,$(@D),3_power)

# Placed views, one corner a session, for placing the top early.
$(R20_LANE_PLACE)/abstract.sha: FORCE $(TECH) $(R20_LANE_PLACE)/8_placed.sha
	$(call stage_stamp,flow/lane_abstract.tcl $(PLACE_SETTINGS) $(R20_LANE_PLACE)/8_placed.sha)

$(R20_LANE_PLACE)/cmp_lane.lef: $(R20_LANE_PLACE)/abstract.sha | $(R20_LANE_PLACE)/8_placed.odb
	$(call layout_stage,$(R20_LANE),flow/lane_abstract.tcl,$(R20_LANE_PLACE),abstract)

$(R20_LANE_PLACE)/timing_view_%.sha: FORCE $(TECH) $(R20_LANE_PLACE)/8_placed.sha
	$(call stage_stamp,flow/lane_timing_view.tcl $(PLACE_SETTINGS) $(R20_LANE_PLACE)/8_placed.sha)

$(R20_LANE_PLACE)/cmp_lane_%.lib: $(R20_LANE_PLACE)/timing_view_%.sha | $(R20_LANE_PLACE)/8_placed.odb
	$(call layout_stage,$(R20_LANE),flow/lane_timing_view.tcl,$(R20_LANE_PLACE),timing_view_$*,CORNER=$*)

# ----------------------------------------------------------------------------
# Lane final database, GDS and views
# ----------------------------------------------------------------------------

$(R20_LANE_FINAL)/cmp_lane.odb $(R20_LANE_FINAL)/cmp_lane.def $(R20_LANE_FINAL)/cmp_lane.v \
$(R20_LANE_FINAL)/cmp_lane.spef &: $(R20_LANE_FINAL)/finish.sha | $(R20_LANE_BUILD)/eco/1_eco.odb
	@rm -f $(R20_LANE_FINAL)/logs/usage.txt
	$(call layout_stage,$(R20_LANE),flow/finish.tcl,$(R20_LANE_FINAL),4_final)

$(R20_LANE_FINAL)/gds.sha: FORCE $(TECH) $(R20_LANE_FINAL)/finish.sha
	$(call write_stamp,flow/gds.py $(GDS_TECH) $(GDS_CELLS) $(R20_LANE_FINAL)/finish.sha,$(GDS_ALLOW_EMPTY) $(GDS_VERSION))

$(R20_LANE_GDS): $(R20_LANE_FINAL)/gds.sha | $(R20_LANE_FINAL)/cmp_lane.def
	@mkdir -p $(@D)/logs
	@echo "layout: $(R20_LANE) gds"
	@/usr/bin/time -f 'gds: %e s, %M KB' -a -o $(@D)/logs/usage.txt \
	    $(GDS_PYTHON) flow/gds.py --def $(@D)/cmp_lane.def --lyt $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/gds.log; exit 1; }
	@grep '^gds:' $(@D)/logs/gds.log

# Each view in a session of its own; the second set leaves scan_en free.
$(R20_LANE_FINAL)/view_%.sha: FORCE $(TECH) $(R20_LANE_FINAL)/finish.sha
	$(call stage_stamp,flow/lane_views.tcl $(R20_LANE_SDC) $(R20_LANE_SCAN_SDC) $(PLACE_SETTINGS) \
	    $(R20_LANE_FINAL)/finish.sha)

$(R20_LANE_FINAL)/cmp_lane.lef: $(R20_LANE_FINAL)/view_abstract.sha | $(R20_LANE_FINAL)/cmp_lane.odb
	$(call layout_stage,$(R20_LANE),flow/lane_views.tcl,$(R20_LANE_FINAL),view_abstract,VIEW=abstract)

$(R20_LANE_FINAL)/cmp_lane_scan_%.lib: $(R20_LANE_FINAL)/view_scan_%.sha | $(R20_LANE_FINAL)/cmp_lane.odb
	$(call layout_stage,$(R20_LANE),flow/lane_views.tcl,$(R20_LANE_FINAL),view_scan_$*, \
	    VIEW=$* VIEW_NAME=cmp_lane_scan SDC=$(R20_LANE_SCAN_SDC))

$(R20_LANE_FINAL)/cmp_lane_%.lib: $(R20_LANE_FINAL)/view_%.sha | $(R20_LANE_FINAL)/cmp_lane.odb
	$(call layout_stage,$(R20_LANE),flow/lane_views.tcl,$(R20_LANE_FINAL),view_$*,VIEW=$*)

r20-lane-place: $(R20_LANE_PLACE)/8_placed.odb

r20-lane-timing: $(R20_LANE_PLACE)/reports/timing.rpt

r20-lane-placed-views: $(addprefix $(R20_LANE_PLACE)/,cmp_lane.lef cmp_lane_SS.lib cmp_lane_FF.lib)

r20-lane-route: $(R20_LANE_BUILD)/route/3_detail.odb

r20-lane-final: $(R20_LANE_GDS) $(R20_LANE_VIEWS) $(R20_LANE_SCAN_VIEWS)

# ----------------------------------------------------------------------------
# Top floorplan, macros, grid and spares
# ----------------------------------------------------------------------------

$(R20_TOP_PLACE)/1_floorplan.sha: FORCE $(TECH) $(R20_TOP_NETLIST) $(R20_TOP_LANE_VIEWS)
	$(call stage_stamp,flow/top_floorplan.tcl $(R20_TOP_NETLIST) $(R20_TOP_SDC) $(PLACE_SETTINGS) \
	    $(R20_TOP_LANE_VIEWS))

$(R20_TOP_PLACE)/1_floorplan.odb: $(R20_TOP_PLACE)/1_floorplan.sha
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,$(R20_TOP),flow/top_floorplan.tcl,$(@D),1_floorplan)

$(R20_TOP_PLACE)/2_macros.sha: FORCE $(TECH) $(R20_TOP_PLACE)/1_floorplan.sha
	$(call stage_stamp,flow/top_macros.tcl $(PLACE_SETTINGS) $(@D)/1_floorplan.sha)

$(R20_TOP_PLACE)/2_macros.odb: $(R20_TOP_PLACE)/2_macros.sha | $(R20_TOP_PLACE)/1_floorplan.odb
	$(call layout_stage,$(R20_TOP),flow/top_macros.tcl,$(@D),2_macros)

$(R20_TOP_PLACE)/3_power.sha: FORCE $(TECH) $(R20_TOP_PLACE)/2_macros.sha
	$(call stage_stamp,flow/top_power.tcl $(PLACE_SETTINGS) $(@D)/2_macros.sha)

$(R20_TOP_PLACE)/3_power.odb: $(R20_TOP_PLACE)/3_power.sha | $(R20_TOP_PLACE)/2_macros.odb
	$(call layout_stage,$(R20_TOP),flow/top_power.tcl,$(@D),3_power)

# Spares after the scan swap, as for 1.3, and global placement from them.
$(R20_TOP_PLACE)/5_spares.sha: FORCE $(TECH) $(R20_TOP_PLACE)/5_scan.sha
	$(call stage_stamp,flow/spares.tcl $(PLACE_SETTINGS) $(R20_TOP_PLACE)/5_scan.sha)

$(R20_TOP_PLACE)/5_spares.odb: $(R20_TOP_PLACE)/5_spares.sha | $(R20_TOP_PLACE)/5_scan.odb
	$(call layout_stage,$(R20_TOP),flow/spares.tcl,$(@D),5_spares)

$(R20_TOP_PLACE)/6_global.sha: FORCE $(TECH) $(R20_TOP_PLACE)/5_spares.sha
	$(call stage_stamp,flow/global_place.tcl $(PLACE_SETTINGS) $(R20_TOP_PLACE)/5_spares.sha)

$(R20_TOP_PLACE)/6_global.odb: $(R20_TOP_PLACE)/6_global.sha | $(R20_TOP_PLACE)/5_spares.odb
	$(call layout_stage,$(R20_TOP),flow/global_place.tcl,$(@D),6_global)

# Hold repair with the shift constraints after the tree, and global routing
# from its database, as for 1.3.
$(R20_TOP_BUILD)/cts/2_shift.sha: FORCE $(TECH) $(R20_TOP_BUILD)/cts/1_cts.sha
	$(call stage_stamp,flow/shift_repair.tcl $(R20_TOP_SHIFT) $(SETTINGS_$(R20_TOP)) $(R20_TOP_BUILD)/cts/1_cts.sha)

$(R20_TOP_BUILD)/cts/2_shift.odb: $(R20_TOP_BUILD)/cts/2_shift.sha | $(R20_TOP_BUILD)/cts/1_cts.odb
	$(call layout_stage,$(R20_TOP),flow/shift_repair.tcl,$(@D),2_shift)

$(R20_TOP_BUILD)/route/2_global.sha: FORCE $(TECH) $(R20_TOP_BUILD)/cts/2_shift.sha
	$(call stage_stamp,flow/global_route.tcl $(SETTINGS_$(R20_TOP)) $(R20_TOP_BUILD)/cts/2_shift.sha)

$(R20_TOP_BUILD)/route/2_global.odb: $(R20_TOP_BUILD)/route/2_global.sha | $(R20_TOP_BUILD)/cts/2_shift.odb
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,$(R20_TOP),flow/global_route.tcl,$(@D),2_global)

# ----------------------------------------------------------------------------
# Top final database, GDS and views
# ----------------------------------------------------------------------------

$(R20_TOP_FINAL)/kotare_cmp.odb $(R20_TOP_FINAL)/kotare_cmp.def $(R20_TOP_FINAL)/kotare_cmp.v \
$(R20_TOP_FINAL)/kotare_cmp.spef &: $(R20_TOP_FINAL)/finish.sha | $(R20_TOP_BUILD)/eco/1_eco.odb
	@rm -f $(R20_TOP_FINAL)/logs/usage.txt
	$(call layout_stage,$(R20_TOP),flow/finish.tcl,$(R20_TOP_FINAL),4_final)

# The 2.0 lanes are merged from their own GDS, and the banks stay empty.
$(R20_TOP_FINAL)/gds.sha: FORCE $(TECH) $(R20_TOP_FINAL)/finish.sha $(R20_LANE_GDS)
	$(call write_stamp,flow/gds.py $(GDS_TECH) $(GDS_CELLS) $(R20_LANE_GDS) $(R20_LANE_FINAL)/cmp_lane.lef \
	    $(R20_TOP_FINAL)/finish.sha,$(TOP_GDS_ALLOW_EMPTY) $(TOP_VIA_LAYERS) $(GDS_VERSION))

$(R20_TOP_FINAL)/kotare_cmp.gds: $(R20_TOP_FINAL)/gds.sha | $(R20_TOP_FINAL)/kotare_cmp.def
	@mkdir -p $(@D)/logs
	@echo "layout: $(R20_TOP) gds"
	@/usr/bin/time -f 'gds: %e s, %M KB' -a -o $(@D)/logs/usage.txt \
	    $(GDS_PYTHON) flow/gds.py --def $(@D)/kotare_cmp.def --lyt $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS) $(R20_LANE_FINAL)/cmp_lane.lef) $(addprefix --gds ,$(GDS_CELLS)) \
	    $(addprefix --block ,$(R20_LANE_GDS)) --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' \
	    --via-layers '$(TOP_VIA_LAYERS)' --out $@ > $(@D)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/gds.log; exit 1; }
	@grep '^gds:' $(@D)/logs/gds.log

$(R20_TOP_FINAL)/view_%.sha: FORCE $(TECH) $(R20_TOP_FINAL)/finish.sha
	$(call stage_stamp,flow/top_views.tcl $(PLACE_SETTINGS) $(R20_TOP_SDC) $(R20_TOP_FINAL)/finish.sha)

$(R20_TOP_FINAL)/kotare_cmp.lef: $(R20_TOP_FINAL)/view_abstract.sha | $(R20_TOP_FINAL)/kotare_cmp.odb
	$(call layout_stage,$(R20_TOP),flow/top_views.tcl,$(@D),view_abstract,VIEW=abstract)

$(R20_TOP_FINAL)/kotare_cmp_%.lib: $(R20_TOP_FINAL)/view_%.sha | $(R20_TOP_FINAL)/kotare_cmp.odb
	$(call layout_stage,$(R20_TOP),flow/top_views.tcl,$(@D),view_$*,VIEW=$*)

r20-top-place: $(R20_TOP_PLACE)/8_placed.odb

r20-top-timing: $(R20_TOP_PLACE)/reports/timing.rpt

r20-top-cts: $(R20_TOP_BUILD)/cts/2_shift.odb

r20-top-route: $(R20_TOP_BUILD)/route/3_detail.odb

r20-top-layout: $(R20_TOP_FINAL)/kotare_cmp.gds

r20-top-final: r20-top-layout $(R20_TOP_VIEWS)

r20-final: r20-lane-final r20-top-final

.PHONY: r20-sources r20-synth r20-lane-place r20-lane-timing r20-lane-placed-views r20-lane-route \
        r20-lane-final r20-top-place r20-top-timing r20-top-cts r20-top-route r20-top-layout r20-top-final r20-final

.SECONDARY: $(R20_SRC)/inputs.sha $(R20_LANE_SYNTH)/inputs.sha $(R20_TOP_SYNTH)/inputs.sha \
            $(foreach level,$(R20_LANE) $(R20_TOP), \
                $(addprefix build/$(level)/, \
                    $(foreach stage,1_floorplan 2_macros 3_power 4_taps 5_scan 6_global 7_stitch 8_placed 9_timing, \
                        place/$(stage).sha) \
                    $(foreach stage,1_floorplan 2_macros 3_power 4_taps 5_scan 6_global 7_stitch,place/$(stage).odb) \
                    cts/1_cts.sha route/2_global.sha route/3_detail.sha eco/1_eco.sha final/finish.sha \
                    cts/1_cts.odb route/2_global.odb route/3_detail.odb eco/1_eco.odb eco/1_eco.def final/gds.sha \
                    $(foreach view,abstract SS TT FF scan_SS scan_TT scan_FF,final/view_$(view).sha))) \
            $(R20_TOP_PLACE)/5_spares.sha $(R20_TOP_PLACE)/5_spares.odb \
            $(R20_TOP_BUILD)/cts/2_shift.sha $(R20_TOP_BUILD)/cts/2_shift.odb \
            $(R20_LANE_PLACE)/abstract.sha $(foreach corner,SS FF,$(R20_LANE_PLACE)/timing_view_$(corner).sha)

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# The worst setup paths of each level at SS by class, with the threshold
# mix: after placement with ideal clocks, and after global routing with
# the tree. Endpoints up to R20_CLASS_SLACK_PS are counted.
R20_CLASSES        := $(R20_TOP_BUILD)/classes
R20_CLASS_SLACK_PS ?= 150

# $(call r20_classes,LEVEL,DB,WIRES,TREE,NAME)
r20_classes = $(call layout_stage,$(1),scripts/path_classes.tcl,$(R20_CLASSES),$(5), \
                  CLASS_DB=$(2) CLASS_WIRES=$(3) CLASS_TREE=$(4) CLASS_SLACK_PS=$(R20_CLASS_SLACK_PS) \
                  CLASS_OUT=$(R20_CLASSES)/$(5).tsv)

r20-classes: $(R20_LANE_PLACE)/8_placed.odb $(R20_TOP_PLACE)/8_placed.odb
	$(call r20_classes,$(R20_LANE),$(R20_LANE_PLACE)/8_placed.odb,placement,0,lane_placed)
	$(call r20_classes,$(R20_TOP),$(R20_TOP_PLACE)/8_placed.odb,placement,0,top_placed)
	@head -n 12 $(R20_CLASSES)/lane_placed.tsv; head -n 12 $(R20_CLASSES)/top_placed.tsv

r20-classes-routed: $(R20_LANE_BUILD)/route/2_global.odb $(R20_TOP_BUILD)/route/2_global.odb
	$(call r20_classes,$(R20_LANE),$(R20_LANE_BUILD)/route/2_global.odb,global_route,1,lane_global)
	$(call r20_classes,$(R20_TOP),$(R20_TOP_BUILD)/route/2_global.odb,global_route,1,top_global)
	@head -n 12 $(R20_CLASSES)/lane_global.tsv; head -n 12 $(R20_CLASSES)/top_global.tsv

.PHONY: r20-classes r20-classes-routed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The lane's whole run goes to sign-off's own folder, where the top's check
# of the levels reads its verdict.
r20-lane-signoff-timing: $(R20_LANE_FINAL)/cmp_lane.def $(R20_LANE_GDS)
	$(SIGNOFF) run signoff/$(R20_LANE).toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks,frozen \
	    --out build/signoff-2.0-lane-timing

r20-lane-signoff: $(R20_LANE_FINAL)/cmp_lane.def $(R20_LANE_GDS) $(R20_LANE_NETLIST)
	$(SIGNOFF) run signoff/$(R20_LANE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

r20-top-signoff-timing: $(R20_TOP_FINAL)/kotare_cmp.def $(R20_TOP_FINAL)/kotare_cmp.gds
	$(SIGNOFF) run signoff/$(R20_TOP).toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks,frozen \
	    --out build/signoff-2.0-top-timing

r20-top-signoff: $(R20_TOP_FINAL)/kotare_cmp.def $(R20_TOP_FINAL)/kotare_cmp.gds $(R20_TOP_NETLIST)
	$(SIGNOFF) run signoff/$(R20_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: r20-lane-signoff-timing r20-lane-signoff r20-top-signoff-timing r20-top-signoff

# Early sign-off of both levels, as CI runs it: the placed lane, and the
# synthesized top with the final lane's scan views.
r20-early-lane: $(R20_LANE_PLACE)/8_placed.def
	$(SIGNOFF) run signoff/$(R20_LANE).toml -j $(SIGNOFF_JOBS) --early $(R20_LANE_PLACE)/8_placed.def \
	    --out build/signoff-early-$(R20_LANE)

r20-early-top: $(R20_TOP_NETLIST) $(R20_LANE_SCAN_VIEWS)
	$(SIGNOFF) run signoff/$(R20_TOP).toml -j $(SIGNOFF_JOBS) --early $(R20_TOP_NETLIST) \
	    --out build/signoff-early-$(R20_TOP)

r20-early: r20-early-lane r20-early-top

.PHONY: r20-early-lane r20-early-top r20-early

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Lane and top views of the grade, both modes' constraints resolved on each
# level's final database, the spare table and the pin comparison.
R20_HANDOFF := $(HANDOFF)/$(R20_TOP)

# $(call r20_handoff_sdc,DESIGN,LEVEL_DIR,FUNC_SDC,SHIFT_SDC,PREFIX)
define r20_handoff_sdc
	@$(foreach mode,func shift,echo "handoff: $(5) $(mode) constraints"; \
	    DESIGN=$(1) LEVEL_DIR=$(2) SDC=$(3) MODE=$(mode) MODE_SDC=$(if $(filter shift,$(mode)),$(4),$(3)) \
	    HANDOFF_SDC=$(R20_HANDOFF)/$(5).$(mode).sdc \
	    $(PNR) flow/handoff_sdc.tcl > $(R20_HANDOFF)/logs/$(5)_sdc_$(mode).log 2>&1 \
	    || { tail -n 20 $(R20_HANDOFF)/logs/$(5)_sdc_$(mode).log; exit 1; };)
endef

handoff-$(R20_TOP): r20-final
	@rm -rf $(R20_HANDOFF)
	@mkdir -p $(R20_HANDOFF)/logs
	cp $(addprefix $(R20_LANE_FINAL)/,cmp_lane.gds cmp_lane.v cmp_lane.spef) $(R20_LANE_VIEWS) \
	    $(R20_LANE_SCAN_VIEWS) $(R20_HANDOFF)/
	cp $(addprefix $(R20_TOP_FINAL)/,kotare_cmp.gds kotare_cmp.v kotare_cmp.spef) $(R20_TOP_VIEWS) $(R20_HANDOFF)/
	$(call r20_handoff_sdc,cmp_lane,$(R20_LANE_BUILD),$(R20_LANE_SDC),$(R20_LANE_SHIFT),cmp_lane)
	$(call r20_handoff_sdc,kotare_cmp,$(R20_TOP_BUILD),$(R20_TOP_SDC),$(R20_TOP_SHIFT),kotare_cmp)
	@$(MAKE) --no-print-directory spare-table SPARE_DEF=$(R20_TOP_FINAL)/kotare_cmp.def \
	    SPARE_TABLE=$(R20_HANDOFF)/kotare_cmp.spares.csv
	@$(MAKE) --no-print-directory check-pins-2.0 > $(R20_HANDOFF)/kotare_cmp.pins.rpt 2>&1 \
	    || { tail -n 20 $(R20_HANDOFF)/kotare_cmp.pins.rpt; exit 1; }
	@tail -n 1 $(R20_HANDOFF)/kotare_cmp.pins.rpt
	@ls $(R20_HANDOFF)

handoff: handoff-$(R20_TOP)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(PICTURES)/$(R20_LANE)_routed.png: $(R20_LANE_FINAL)/cmp_lane.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DESIGN=cmp_lane PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_cmp_lane) \
	    $(OPENROAD) scripts/layout_picture.tcl \
	    > $(@D)/$(R20_LANE)_routed.log 2>&1 || { tail -n 20 $(@D)/$(R20_LANE)_routed.log; exit 1; }

$(PICTURES)/$(R20_TOP)_routed.png: $(R20_TOP_FINAL)/kotare_cmp.def $(R20_LANE_FINAL)/cmp_lane.lef \
        scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DESIGN=kotare_cmp PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_kotare_cmp) \
	    PICTURE_LANE_VIEWS=$(R20_LANE_FINAL) $(OPENROAD) scripts/layout_picture.tcl \
	    > $(@D)/$(R20_TOP)_routed.log 2>&1 || { tail -n 20 $(@D)/$(R20_TOP)_routed.log; exit 1; }

DOC_IMAGE_WIDTH_$(R20_LANE) = 500
DOC_IMAGE_WIDTH_$(R20_TOP)  = 1200

doc/images/$(R20_LANE)_routed.png: $(PICTURES)/$(R20_LANE)_routed.png
	convert $< -resize $(DOC_IMAGE_WIDTH_$(R20_LANE))x $@

doc/images/$(R20_TOP)_routed.png: $(PICTURES)/$(R20_TOP)_routed.png
	convert $< -resize $(DOC_IMAGE_WIDTH_$(R20_TOP))x $@

r20-doc-images: doc/images/$(R20_LANE)_routed.png doc/images/$(R20_TOP)_routed.png

.PHONY: handoff-$(R20_TOP) r20-doc-images

PHYSICAL_TARGETS += r20-final
