# ============================================================================
# respin.mk
# Tops implemented again from patched sources, by release
# ============================================================================

# Each release N builds in build/kotare_cmp-N from the 1.0 sources with its
# patches applied, with the top's scripts and settings, and with
# flow/config/release-N.tcl where that exists. The rules below serve every
# release listed here; each release's own make include adds its checks.
RESPIN_RELEASES := 1.2 1.3

RESPIN_PATCHES_1.2 := $(ECO_PATCHES) eco/release-1.2-rtl.patch eco/release-1.2-tb.patch
RESPIN_PATCHES_1.3 := $(RESPIN_PATCHES_1.2)

# The 1.3 top reads the lane's second set of timing views, which time
# scan_en (Release 1.3 Change and Implementation Plan, section 3.3).
LANE_SCAN_VIEWS := $(foreach corner,SS TT FF,$(LANE_FINAL)/cmp_lane_scan_$(corner).lib)
RESPIN_LANE_VIEWS_1.2 := $(LANE_FINAL_VIEWS)
RESPIN_LANE_VIEWS_1.3 := $(LANE_FINAL_VIEWS) $(LANE_SCAN_VIEWS)

respin_build = build/kotare_cmp-$(1)
respin_files = $(call design_files,designs/kotare_cmp-$(1).json)
respin_settings = $(wildcard flow/config/release-$(1).tcl)

$(foreach release,$(RESPIN_RELEASES), \
    $(eval RESPIN_FILES_$(release) := $(call respin_files,$(release))) \
    $(eval DESIGN_OF_kotare_cmp-$(release) := kotare_cmp) \
    $(eval NETLIST_kotare_cmp-$(release) := build/kotare_cmp-$(release)/synth/kotare_cmp.v) \
    $(eval SETTINGS_kotare_cmp-$(release) = $$(TOP_SETTINGS) $(call respin_settings,$(release))))

# The stages of a release's folder that hash PLACE_SETTINGS hash its own
# settings too. The value is private, so that the lane's stages, which those
# stages need, keep their own stamps.
$(foreach release,$(RESPIN_RELEASES),$(if $(call respin_settings,$(release)), \
    $(eval build/kotare_cmp-$(release)/%: private PLACE_SETTINGS := $(PLACE_SETTINGS) $(call respin_settings,$(release)))))

respin_targets = $(foreach release,$(RESPIN_RELEASES),build/kotare_cmp-$(release)/$(1))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The 1.0 RTL and testbench are copied, and the release's patches applied
# to the copies in order.
$(call respin_targets,src/inputs.sha): build/kotare_cmp-%/src/inputs.sha: FORCE
	$(call write_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(RESPIN_PATCHES_$*),)

$(call respin_targets,src/applied): build/kotare_cmp-%/src/applied: build/kotare_cmp-%/src/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb
	cp -r rtl tb $(@D)/
	$(foreach patch,$(RESPIN_PATCHES_$*),patch -d $(@D) -p1 --no-backup-if-mismatch -s < $(patch);)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The top's script and settings, with the lane as a black box, as for 1.0.
$(call respin_targets,synth/inputs.sha): build/kotare_cmp-%/synth/inputs.sha: \
        FORCE $(TECH) build/kotare_cmp-%/src/applied
	$(call write_stamp,$(RESPIN_FILES_$*) constraints/kotare_cmp.func.sdc $(SYNTH_INPUTS) \
	    $(TECH_FILES) $(TECH_DIR)/rc_kotare_cmp.tcl,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(call respin_targets,synth/kotare_cmp.v): build/kotare_cmp-%/synth/kotare_cmp.v: build/kotare_cmp-%/synth/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	printf '%s\n' $(RESPIN_FILES_$*) > $(@D)/files.txt
	LANE_LIB= $(SYNTH_RUN) kotare_cmp $(@D)/files.txt $(@D) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.rpt

# ----------------------------------------------------------------------------
# Floorplan, macros and grid of the top; later stages are the shared rules
# ----------------------------------------------------------------------------

$(call respin_targets,place/1_floorplan.sha): build/kotare_cmp-%/place/1_floorplan.sha: \
        FORCE $(TECH) build/kotare_cmp-%/synth/kotare_cmp.v $(LANE_FINAL_VIEWS) $(LANE_SCAN_VIEWS)
	$(call stage_stamp,flow/top_floorplan.tcl build/kotare_cmp-$*/synth/kotare_cmp.v \
	    constraints/kotare_cmp.func.sdc $(PLACE_SETTINGS) $(RESPIN_LANE_VIEWS_$*))

$(call respin_targets,place/1_floorplan.odb): build/kotare_cmp-%/place/1_floorplan.odb: \
        build/kotare_cmp-%/place/1_floorplan.sha
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,kotare_cmp-$*,flow/top_floorplan.tcl,$(@D),1_floorplan)

$(call respin_targets,place/2_macros.sha): build/kotare_cmp-%/place/2_macros.sha: \
        FORCE $(TECH) build/kotare_cmp-%/place/1_floorplan.sha
	$(call stage_stamp,flow/top_macros.tcl $(PLACE_SETTINGS) $(@D)/1_floorplan.sha)

$(call respin_targets,place/2_macros.odb): build/kotare_cmp-%/place/2_macros.odb: \
        build/kotare_cmp-%/place/2_macros.sha | build/kotare_cmp-%/place/1_floorplan.odb
	$(call layout_stage,kotare_cmp-$*,flow/top_macros.tcl,$(@D),2_macros)

$(call respin_targets,place/3_power.sha): build/kotare_cmp-%/place/3_power.sha: \
        FORCE $(TECH) build/kotare_cmp-%/place/2_macros.sha
	$(call stage_stamp,flow/top_power.tcl $(PLACE_SETTINGS) $(@D)/2_macros.sha)

$(call respin_targets,place/3_power.odb): build/kotare_cmp-%/place/3_power.odb: \
        build/kotare_cmp-%/place/3_power.sha | build/kotare_cmp-%/place/2_macros.odb
	$(call layout_stage,kotare_cmp-$*,flow/top_power.tcl,$(@D),3_power)

# ----------------------------------------------------------------------------
# Final database, GDS and views
# ----------------------------------------------------------------------------

build/kotare_cmp-%/final/kotare_cmp.odb build/kotare_cmp-%/final/kotare_cmp.def \
build/kotare_cmp-%/final/kotare_cmp.v build/kotare_cmp-%/final/kotare_cmp.spef: \
        build/kotare_cmp-%/final/finish.sha | build/kotare_cmp-%/eco/1_eco.odb
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,kotare_cmp-$*,flow/finish.tcl,$(@D),4_final)

$(call respin_targets,final/gds.sha): build/kotare_cmp-%/final/gds.sha: \
        FORCE $(TECH) build/kotare_cmp-%/final/finish.sha $(TOP_GDS_BLOCKS)
	$(call write_stamp,flow/gds.py $(GDS_TECH) $(GDS_CELLS) $(TOP_GDS_BLOCKS) $(LANE_FINAL)/cmp_lane.lef \
	    $(@D)/finish.sha,$(TOP_GDS_ALLOW_EMPTY) $(TOP_VIA_LAYERS) $(GDS_VERSION))

$(call respin_targets,final/kotare_cmp.gds): build/kotare_cmp-%/final/kotare_cmp.gds: \
        build/kotare_cmp-%/final/gds.sha | build/kotare_cmp-%/final/kotare_cmp.def
	@mkdir -p $(@D)/logs
	@echo "layout: kotare_cmp-$* gds"
	@/usr/bin/time -f 'gds: %e s, %M KB' -a -o $(@D)/logs/usage.txt \
	    $(GDS_PYTHON) flow/gds.py --def $(@D)/kotare_cmp.def --lyt $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS) $(LANE_FINAL)/cmp_lane.lef) $(addprefix --gds ,$(GDS_CELLS)) \
	    $(addprefix --block ,$(TOP_GDS_BLOCKS)) --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' \
	    --via-layers '$(TOP_VIA_LAYERS)' --out $@ > $(@D)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/gds.log; exit 1; }
	@grep '^gds:' $(@D)/logs/gds.log

# Each view in a session of its own, as for 1.0.
define respin_view_stamp
$$(call respin_targets,final/view_$(1).sha): build/kotare_cmp-%/final/view_$(1).sha: \
        FORCE $$(TECH) build/kotare_cmp-%/final/finish.sha
	$$(call stage_stamp,flow/top_views.tcl $$(PLACE_SETTINGS) constraints/kotare_cmp.func.sdc \
	    $$(@D)/finish.sha)
endef
$(foreach view,abstract SS TT FF,$(eval $(call respin_view_stamp,$(view))))

$(call respin_targets,final/kotare_cmp.lef): build/kotare_cmp-%/final/kotare_cmp.lef: \
        build/kotare_cmp-%/final/view_abstract.sha | build/kotare_cmp-%/final/kotare_cmp.odb
	$(call layout_stage,kotare_cmp-$*,flow/top_views.tcl,$(@D),view_abstract,VIEW=abstract)

build/kotare_cmp-%/final/kotare_cmp_SS.lib: build/kotare_cmp-%/final/view_SS.sha | build/kotare_cmp-%/final/kotare_cmp.odb
	$(call layout_stage,kotare_cmp-$*,flow/top_views.tcl,$(@D),view_SS,VIEW=SS)

build/kotare_cmp-%/final/kotare_cmp_TT.lib: build/kotare_cmp-%/final/view_TT.sha | build/kotare_cmp-%/final/kotare_cmp.odb
	$(call layout_stage,kotare_cmp-$*,flow/top_views.tcl,$(@D),view_TT,VIEW=TT)

build/kotare_cmp-%/final/kotare_cmp_FF.lib: build/kotare_cmp-%/final/view_FF.sha | build/kotare_cmp-%/final/kotare_cmp.odb
	$(call layout_stage,kotare_cmp-$*,flow/top_views.tcl,$(@D),view_FF,VIEW=FF)

respin_views = $(addprefix build/kotare_cmp-$(1)/final/,kotare_cmp.lef kotare_cmp_SS.lib kotare_cmp_TT.lib \
                   kotare_cmp_FF.lib)

.SECONDARY: $(foreach release,$(RESPIN_RELEASES), \
                $(addprefix build/kotare_cmp-$(release)/, \
                    src/inputs.sha synth/inputs.sha \
                    $(foreach stage,1_floorplan 2_macros 3_power 4_taps 5_scan 6_global 7_stitch 8_placed 9_timing, \
                        place/$(stage).sha) \
                    $(foreach stage,1_floorplan 2_macros 3_power 4_taps 5_scan 6_global 7_stitch,place/$(stage).odb) \
                    cts/1_cts.sha route/2_global.sha route/3_detail.sha eco/1_eco.sha final/finish.sha \
                    cts/1_cts.odb route/2_global.odb route/3_detail.odb eco/1_eco.odb eco/1_eco.def final/gds.sha \
                    $(foreach view,abstract SS TT FF,final/view_$(view).sha)))
