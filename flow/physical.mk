# ============================================================================
# physical.mk
# Layout stages from netlist to GDS and hand-off views
# ============================================================================

LANE_PLACE := build/cmp_lane/place
LANE_CTS   := build/cmp_lane/cts
LANE_ROUTE := build/cmp_lane/route
LANE_ECO   := build/cmp_lane/eco
LANE_FINAL := build/cmp_lane/final
TOP_PLACE  := build/kotare_cmp/place
TOP_CTS    := build/kotare_cmp/cts
TOP_ROUTE  := build/kotare_cmp/route
TOP_ECO    := build/kotare_cmp/eco
TOP_FINAL  := build/kotare_cmp/final
PICTURES   := build/pictures

# Each group lists what the stages source. Every stage also reads the stage
# before it, whose stamp it hashes in turn.
PLACE_SETTINGS := flow/common.tcl flow/config/floorplan.tcl flow/config/power.tcl \
                  flow/config/place.tcl flow/config/scan.tcl flow/port_budgets.tcl $(TECH_FILES) \
                  $(TECH_DIR)/rc_cmp_lane.tcl $(TECH_DIR)/rc_kotare_cmp.tcl
LANE_SETTINGS  := $(PLACE_SETTINGS) flow/stages.tcl flow/config/cmp_lane.tcl \
                  flow/config/cts.tcl flow/config/route.tcl
TOP_SETTINGS   := $(PLACE_SETTINGS) flow/stages.tcl flow/config/kotare_cmp.tcl \
                  flow/config/cts.tcl flow/config/route.tcl

SETTINGS_cmp_lane   = $(LANE_SETTINGS)
SETTINGS_kotare_cmp = $(TOP_SETTINGS)

LANE_VIEWS       := $(LANE_PLACE)/cmp_lane.lef $(LANE_PLACE)/cmp_lane_SS.lib \
                    $(LANE_PLACE)/cmp_lane_FF.lib
LANE_FINAL_VIEWS := $(LANE_FINAL)/cmp_lane.lef $(LANE_FINAL)/cmp_lane_SS.lib \
                    $(LANE_FINAL)/cmp_lane_TT.lib $(LANE_FINAL)/cmp_lane_FF.lib
TOP_FINAL_VIEWS  := $(TOP_FINAL)/kotare_cmp.lef $(TOP_FINAL)/kotare_cmp_SS.lib \
                    $(TOP_FINAL)/kotare_cmp_TT.lib $(TOP_FINAL)/kotare_cmp_FF.lib

NETLIST_cmp_lane   = $(LANE_NETLIST)
NETLIST_kotare_cmp = $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call layout_stage,LEVEL,SCRIPT,FOLDER,LOG[,VARIABLES]) runs one stage
# script with its level's netlist and constraints, and keeps its log in
# FOLDER/logs with the time and peak memory. A later release of a level
# builds in build/LEVEL-RELEASE with the level's name, settings and
# constraints (DESIGN_OF_LEVEL-RELEASE names the level, and SDC_OF_LEVEL-RELEASE
# its own constraints where it has them).
design_of = $(or $(DESIGN_OF_$(1)),$(1))
sdc_of    = $(or $(SDC_OF_$(1)),constraints/$(call design_of,$(1)).func.sdc)

define layout_stage
	@mkdir -p $(3)/logs
	@echo "layout: $(1) $(4)"
	@DESIGN=$(call design_of,$(1)) LEVEL_DIR=build/$(1) SDC=$(call sdc_of,$(1)) \
	    NETLIST=$(NETLIST_$(1)) $(5) \
	    /usr/bin/time -f '$(4): %e s, %M KB' -a -o $(3)/logs/usage.txt \
	    $(PNR) $(2) > $(3)/logs/$(4).log 2>&1 || { tail -n 30 $(3)/logs/$(4).log; exit 1; }
endef

# $(call stage_stamp,FILES) hashes a stage's script, settings and the stamp
# of the stage before it, with the tool's version. A stage database depends
# on its stamp, and on the database before it only for order, so it reruns
# when some content changes and never for a date alone.
stage_stamp = $(call write_stamp,$(1),$(PNR_VERSION))

# ----------------------------------------------------------------------------
# Lane placement
# ----------------------------------------------------------------------------

$(LANE_PLACE)/1_floorplan.sha: FORCE $(TECH) $(LANE_NETLIST)
	$(call stage_stamp,flow/lane_floorplan.tcl $(LANE_NETLIST) constraints/cmp_lane.func.sdc \
	    $(PLACE_SETTINGS))

$(LANE_PLACE)/1_floorplan.odb: $(LANE_PLACE)/1_floorplan.sha
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,cmp_lane,flow/lane_floorplan.tcl,$(@D),1_floorplan)

$(LANE_PLACE)/0_size.sha: FORCE $(TECH) $(LANE_NETLIST)
	$(call stage_stamp,flow/lane_size.tcl $(LANE_NETLIST) constraints/cmp_lane.func.sdc \
	    $(PLACE_SETTINGS))

$(LANE_PLACE)/reports/outline.rpt: $(LANE_PLACE)/0_size.sha
	$(call layout_stage,cmp_lane,flow/lane_size.tcl,$(LANE_PLACE),0_size)
	@cat $@

$(LANE_PLACE)/2_macros.sha: FORCE $(TECH) $(LANE_PLACE)/1_floorplan.sha
	$(call stage_stamp,flow/lane_macros.tcl $(PLACE_SETTINGS) $(LANE_PLACE)/1_floorplan.sha)

$(LANE_PLACE)/2_macros.odb: $(LANE_PLACE)/2_macros.sha | $(LANE_PLACE)/1_floorplan.odb
	$(call layout_stage,cmp_lane,flow/lane_macros.tcl,$(@D),2_macros)

$(LANE_PLACE)/3_power.sha: FORCE $(TECH) $(LANE_PLACE)/2_macros.sha
	$(call stage_stamp,flow/lane_power.tcl $(PLACE_SETTINGS) $(LANE_PLACE)/2_macros.sha)

$(LANE_PLACE)/3_power.odb: $(LANE_PLACE)/3_power.sha | $(LANE_PLACE)/2_macros.odb
	$(call layout_stage,cmp_lane,flow/lane_power.tcl,$(@D),3_power)

# The placed abstract and timing views let an early sign-off run of the top
# start before the lane is routed, one corner a session.
$(LANE_PLACE)/abstract.sha: FORCE $(TECH) $(LANE_PLACE)/8_placed.sha
	$(call stage_stamp,flow/lane_abstract.tcl $(PLACE_SETTINGS) $(LANE_PLACE)/8_placed.sha)

$(LANE_PLACE)/cmp_lane.lef: $(LANE_PLACE)/abstract.sha | $(LANE_PLACE)/8_placed.odb
	$(call layout_stage,cmp_lane,flow/lane_abstract.tcl,$(LANE_PLACE),abstract)

$(LANE_PLACE)/timing_view_%.sha: FORCE $(TECH) $(LANE_PLACE)/8_placed.sha
	$(call stage_stamp,flow/lane_timing_view.tcl $(PLACE_SETTINGS) $(LANE_PLACE)/8_placed.sha)

$(LANE_PLACE)/cmp_lane_%.lib: $(LANE_PLACE)/timing_view_%.sha | $(LANE_PLACE)/8_placed.odb
	$(call layout_stage,cmp_lane,flow/lane_timing_view.tcl,$(LANE_PLACE),timing_view_$*,CORNER=$*)

# ----------------------------------------------------------------------------
# Top placement
# ----------------------------------------------------------------------------

# The top is placed on the routed lane's abstract and timing views.
$(TOP_PLACE)/1_floorplan.sha: FORCE $(TECH) $(TOP_NETLIST) $(LANE_FINAL_VIEWS)
	$(call stage_stamp,flow/top_floorplan.tcl $(TOP_NETLIST) constraints/kotare_cmp.func.sdc \
	    $(PLACE_SETTINGS) $(LANE_FINAL_VIEWS))

$(TOP_PLACE)/1_floorplan.odb: $(TOP_PLACE)/1_floorplan.sha
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,kotare_cmp,flow/top_floorplan.tcl,$(@D),1_floorplan)

$(TOP_PLACE)/2_macros.sha: FORCE $(TECH) $(TOP_PLACE)/1_floorplan.sha
	$(call stage_stamp,flow/top_macros.tcl $(PLACE_SETTINGS) $(TOP_PLACE)/1_floorplan.sha)

$(TOP_PLACE)/2_macros.odb: $(TOP_PLACE)/2_macros.sha | $(TOP_PLACE)/1_floorplan.odb
	$(call layout_stage,kotare_cmp,flow/top_macros.tcl,$(@D),2_macros)

$(TOP_PLACE)/3_power.sha: FORCE $(TECH) $(TOP_PLACE)/2_macros.sha
	$(call stage_stamp,flow/top_power.tcl $(PLACE_SETTINGS) $(TOP_PLACE)/2_macros.sha)

$(TOP_PLACE)/3_power.odb: $(TOP_PLACE)/3_power.sha | $(TOP_PLACE)/2_macros.odb
	$(call layout_stage,kotare_cmp,flow/top_power.tcl,$(@D),3_power)

# ----------------------------------------------------------------------------
# Placement stages shared by both levels
# ----------------------------------------------------------------------------

build/%/place/4_taps.sha: FORCE $(TECH) build/%/place/3_power.sha
	$(call stage_stamp,flow/taps.tcl $(PLACE_SETTINGS) build/$*/place/3_power.sha)

build/%/place/4_taps.odb: build/%/place/4_taps.sha | build/%/place/3_power.odb
	$(call layout_stage,$*,flow/taps.tcl,$(@D),4_taps)

build/%/place/5_scan.sha: FORCE $(TECH) build/%/place/4_taps.sha
	$(call stage_stamp,flow/scan_swap.tcl $(PLACE_SETTINGS) build/$*/place/4_taps.sha)

build/%/place/5_scan.odb: build/%/place/5_scan.sha | build/%/place/4_taps.odb
	$(call layout_stage,$*,flow/scan_swap.tcl,$(@D),5_scan)

build/%/place/6_global.sha: FORCE $(TECH) build/%/place/5_scan.sha
	$(call stage_stamp,flow/global_place.tcl $(PLACE_SETTINGS) build/$*/place/5_scan.sha)

build/%/place/6_global.odb: build/%/place/6_global.sha | build/%/place/5_scan.odb
	$(call layout_stage,$*,flow/global_place.tcl,$(@D),6_global)

build/%/place/7_stitch.sha: FORCE $(TECH) build/%/place/6_global.sha
	$(call stage_stamp,flow/scan_stitch.tcl $(PLACE_SETTINGS) build/$*/place/6_global.sha)

build/%/place/7_stitch.odb: build/%/place/7_stitch.sha | build/%/place/6_global.odb
	$(call layout_stage,$*,flow/scan_stitch.tcl,$(@D),7_stitch)

build/%/place/8_placed.sha: FORCE $(TECH) build/%/place/7_stitch.sha
	$(call stage_stamp,flow/final_place.tcl $(PLACE_SETTINGS) build/$*/place/7_stitch.sha)

build/%/place/8_placed.odb build/%/place/8_placed.def build/%/place/8_placed.v: \
        build/%/place/8_placed.sha | build/%/place/7_stitch.odb
	$(call layout_stage,$*,flow/final_place.tcl,build/$*/place,8_placed)

build/%/place/9_timing.sha: FORCE $(TECH) build/%/place/8_placed.sha
	$(call stage_stamp,flow/timing.tcl $(PLACE_SETTINGS) build/$*/place/8_placed.sha)

build/%/place/reports/timing.rpt: build/%/place/9_timing.sha | build/%/place/8_placed.odb
	$(call layout_stage,$*,flow/timing.tcl,build/$*/place,9_timing)
	@sed -n 2,7p $@

# Stamps and stage databases made by the shared rules are kept, so that a
# stage can restart from the one before it and a stamp keeps its date.
.SECONDARY: $(foreach level,cmp_lane kotare_cmp, \
                $(foreach stage,4_taps 5_scan 6_global 7_stitch 8_placed 9_timing, \
                    build/$(level)/place/$(stage).sha) \
                $(foreach stage,4_taps 5_scan 6_global 7_stitch, \
                    build/$(level)/place/$(stage).odb)) \
            $(foreach corner,SS FF,$(LANE_PLACE)/timing_view_$(corner).sha)

# ----------------------------------------------------------------------------
# Clock tree, routing and repair after routing, both levels
# ----------------------------------------------------------------------------

build/%/cts/1_cts.sha: FORCE $(TECH) build/%/place/8_placed.sha
	$(call stage_stamp,flow/cts.tcl $(SETTINGS_$*) build/$*/place/8_placed.sha)

build/%/cts/1_cts.odb: build/%/cts/1_cts.sha | build/%/place/8_placed.odb
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,$*,flow/cts.tcl,$(@D),1_cts)

build/%/route/2_global.sha: FORCE $(TECH) build/%/cts/1_cts.sha
	$(call stage_stamp,flow/global_route.tcl $(SETTINGS_$*) build/$*/cts/1_cts.sha)

build/%/route/2_global.odb: build/%/route/2_global.sha | build/%/cts/1_cts.odb
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,$*,flow/global_route.tcl,$(@D),2_global)

build/%/route/3_detail.sha: FORCE $(TECH) build/%/route/2_global.sha
	$(call stage_stamp,flow/detail_route.tcl $(SETTINGS_$*) build/$*/route/2_global.sha)

build/%/route/3_detail.odb: build/%/route/3_detail.sha | build/%/route/2_global.odb
	$(call layout_stage,$*,flow/detail_route.tcl,$(@D),3_detail)

# The repair stage copies the routed database unchanged when nothing fails,
# so the final layout then stays as routed.
build/%/eco/1_eco.sha: FORCE $(TECH) build/%/route/3_detail.sha
	$(call stage_stamp,flow/eco.tcl flow/config/eco.tcl $(SETTINGS_$*) build/$*/route/3_detail.sha)

build/%/eco/1_eco.odb build/%/eco/1_eco.def: build/%/eco/1_eco.sha | build/%/route/3_detail.odb
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,$*,flow/eco.tcl,$(@D),1_eco)

build/%/final/finish.sha: FORCE $(TECH) build/%/eco/1_eco.sha
	$(call stage_stamp,flow/finish.tcl $(SETTINGS_$*) build/$*/eco/1_eco.sha)

.SECONDARY: $(foreach level,cmp_lane kotare_cmp, \
                build/$(level)/cts/1_cts.sha build/$(level)/route/2_global.sha \
                build/$(level)/route/3_detail.sha build/$(level)/eco/1_eco.sha \
                build/$(level)/final/finish.sha build/$(level)/cts/1_cts.odb \
                build/$(level)/route/2_global.odb build/$(level)/route/3_detail.odb \
                build/$(level)/eco/1_eco.odb build/$(level)/eco/1_eco.def)

# ----------------------------------------------------------------------------
# Lane final database, GDS and views
# ----------------------------------------------------------------------------

$(LANE_FINAL)/cmp_lane.odb $(LANE_FINAL)/cmp_lane.def $(LANE_FINAL)/cmp_lane.v \
$(LANE_FINAL)/cmp_lane.spef &: $(LANE_FINAL)/finish.sha | $(LANE_ECO)/1_eco.odb
	@rm -f $(LANE_FINAL)/logs/usage.txt
	$(call layout_stage,cmp_lane,flow/finish.tcl,$(LANE_FINAL),4_final)

# The memories ship no layout, so their cells stay empty in the GDS.
GDS_PYTHON      ?= $(or $(PYTHON_EXE),python3)
GDS_VERSION      = $(shell $(GDS_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)' 2>&1)
GDS_TECH        := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS       := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*
GDS_LEFS         = $(shell sed -n 's/^set tech(\(tech_lef\|cell_lef,[A-Z]*\|macro_lefs\)) *//p' $(TECH) | tr -d '{}')

$(LANE_FINAL)/gds.sha: FORCE $(TECH) $(LANE_FINAL)/finish.sha
	$(call write_stamp,flow/gds.py $(GDS_TECH) $(GDS_CELLS) $(LANE_FINAL)/finish.sha,$(GDS_ALLOW_EMPTY) $(GDS_VERSION))

$(LANE_FINAL)/cmp_lane.gds: $(LANE_FINAL)/gds.sha | $(LANE_FINAL)/cmp_lane.def
	@mkdir -p $(@D)/logs
	@echo "layout: cmp_lane gds"
	@/usr/bin/time -f 'gds: %e s, %M KB' -a -o $(@D)/logs/usage.txt \
	    $(GDS_PYTHON) flow/gds.py --def $(LANE_FINAL)/cmp_lane.def --lyt $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/gds.log; exit 1; }
	@grep '^gds:' $(@D)/logs/gds.log

# Each view is written in a session of its own.
$(LANE_FINAL)/view_%.sha: FORCE $(TECH) $(LANE_FINAL)/finish.sha
	$(call stage_stamp,flow/lane_views.tcl $(PLACE_SETTINGS) $(LANE_FINAL)/finish.sha)

$(LANE_FINAL)/cmp_lane.lef: $(LANE_FINAL)/view_abstract.sha | $(LANE_FINAL)/cmp_lane.odb
	$(call layout_stage,cmp_lane,flow/lane_views.tcl,$(LANE_FINAL),view_abstract,VIEW=abstract)

$(LANE_FINAL)/cmp_lane_%.lib: $(LANE_FINAL)/view_%.sha | $(LANE_FINAL)/cmp_lane.odb
	$(call layout_stage,cmp_lane,flow/lane_views.tcl,$(LANE_FINAL),view_$*,VIEW=$*)

.SECONDARY: $(foreach view,abstract SS TT FF,$(LANE_FINAL)/view_$(view).sha)

# ----------------------------------------------------------------------------
# Top final database, GDS and views
# ----------------------------------------------------------------------------

$(TOP_FINAL)/kotare_cmp.odb $(TOP_FINAL)/kotare_cmp.def $(TOP_FINAL)/kotare_cmp.v \
$(TOP_FINAL)/kotare_cmp.spef &: $(TOP_FINAL)/finish.sha | $(TOP_ECO)/1_eco.odb
	@rm -f $(TOP_FINAL)/logs/usage.txt
	$(call layout_stage,kotare_cmp,flow/finish.tcl,$(TOP_FINAL),4_final)

# The lanes are merged from their own GDS, and the banks stay empty.
TOP_GDS_ALLOW_EMPTY := fakeram_.*|fakeregfile_.*
TOP_GDS_BLOCKS      := $(LANE_FINAL)/cmp_lane.gds
TOP_VIA_LAYERS      := V1 V2 V3 V4 V5 V6

$(TOP_FINAL)/gds.sha: FORCE $(TECH) $(TOP_FINAL)/finish.sha $(TOP_GDS_BLOCKS)
	$(call write_stamp,flow/gds.py $(GDS_TECH) $(GDS_CELLS) $(TOP_GDS_BLOCKS) $(LANE_FINAL)/cmp_lane.lef \
	    $(TOP_FINAL)/finish.sha,$(TOP_GDS_ALLOW_EMPTY) $(TOP_VIA_LAYERS) $(GDS_VERSION))

$(TOP_FINAL)/kotare_cmp.gds: $(TOP_FINAL)/gds.sha | $(TOP_FINAL)/kotare_cmp.def
	@mkdir -p $(@D)/logs
	@echo "layout: kotare_cmp gds"
	@/usr/bin/time -f 'gds: %e s, %M KB' -a -o $(@D)/logs/usage.txt \
	    $(GDS_PYTHON) flow/gds.py --def $(TOP_FINAL)/kotare_cmp.def --lyt $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS) $(LANE_FINAL)/cmp_lane.lef) $(addprefix --gds ,$(GDS_CELLS)) \
	    $(addprefix --block ,$(TOP_GDS_BLOCKS)) --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' \
	    --via-layers '$(TOP_VIA_LAYERS)' --out $@ > $(@D)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/gds.log; exit 1; }
	@grep '^gds:' $(@D)/logs/gds.log

.SECONDARY: $(LANE_FINAL)/gds.sha $(TOP_FINAL)/gds.sha

# The aggregator places the top as a block, from the same kinds of view as
# the lane, each written in a session of its own.
$(TOP_FINAL)/view_%.sha: FORCE $(TECH) $(TOP_FINAL)/finish.sha
	$(call stage_stamp,flow/top_views.tcl $(PLACE_SETTINGS) constraints/kotare_cmp.func.sdc \
	    $(TOP_FINAL)/finish.sha)

$(TOP_FINAL)/kotare_cmp.lef: $(TOP_FINAL)/view_abstract.sha | $(TOP_FINAL)/kotare_cmp.odb
	$(call layout_stage,kotare_cmp,flow/top_views.tcl,$(TOP_FINAL),view_abstract,VIEW=abstract)

$(TOP_FINAL)/kotare_cmp_%.lib: $(TOP_FINAL)/view_%.sha | $(TOP_FINAL)/kotare_cmp.odb
	$(call layout_stage,kotare_cmp,flow/top_views.tcl,$(TOP_FINAL),view_$*,VIEW=$*)

.SECONDARY: $(foreach view,abstract SS TT FF,$(TOP_FINAL)/view_$(view).sha)

# ----------------------------------------------------------------------------
# Lane sign-off
# ----------------------------------------------------------------------------

# Timing alone takes a few minutes and serves between layouts. The whole run
# also runs the testbench, and one whole run at a time fits the machine.
lane-signoff-timing: $(LANE_FINAL)/cmp_lane.def $(LANE_FINAL)/cmp_lane.gds
	$(SIGNOFF) run signoff/cmp_lane.toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks \
	    --out build/signoff-lane-timing

# The whole runs go to sign-off's own folder, where the top's check of the
# levels below it looks for the lane's verdict.
lane-signoff: $(LANE_FINAL)/cmp_lane.def $(LANE_FINAL)/cmp_lane.gds
	$(SIGNOFF) run signoff/cmp_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Top sign-off
# ----------------------------------------------------------------------------

# The whole run of the top takes 10 to 30 GB, so it must not share the
# machine with another whole run.
top-signoff-timing: $(TOP_FINAL)/kotare_cmp.def $(TOP_FINAL)/kotare_cmp.gds
	$(SIGNOFF) run signoff/kotare_cmp.toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks \
	    --out build/signoff-top-timing

top-signoff: $(TOP_FINAL)/kotare_cmp.def $(TOP_FINAL)/kotare_cmp.gds
	$(SIGNOFF) run signoff/kotare_cmp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# A release folder for each level: GDS, netlist, extraction, each mode's
# constraints, the abstract and the timing views. ASAP7 has one set of RC
# rules, so one SPEF serves every corner.
HANDOFF := build/handoff

handoff_files_cmp_lane   = $(addprefix $(LANE_FINAL)/,cmp_lane.gds cmp_lane.v cmp_lane.spef) $(LANE_FINAL_VIEWS)
handoff_files_kotare_cmp = $(addprefix $(TOP_FINAL)/,kotare_cmp.gds kotare_cmp.v kotare_cmp.spef) $(TOP_FINAL_VIEWS)

handoff-cmp_lane: lane-final
handoff-kotare_cmp: top-final

handoff-%:
	@rm -rf $(HANDOFF)/$*
	@mkdir -p $(HANDOFF)/$*/logs
	cp $(handoff_files_$*) $(HANDOFF)/$*/
	@$(foreach mode,func shift,echo "handoff: $* $(mode) constraints"; \
	    DESIGN=$* SDC=constraints/$*.func.sdc MODE=$(mode) HANDOFF_SDC=$(HANDOFF)/$*/$*.$(mode).sdc \
	    $(PNR) flow/handoff_sdc.tcl > $(HANDOFF)/$*/logs/sdc_$(mode).log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/$*/logs/sdc_$(mode).log; exit 1; };)
	@ls $(HANDOFF)/$*

handoff: handoff-cmp_lane handoff-kotare_cmp

# ----------------------------------------------------------------------------
# Repair demonstration
# ----------------------------------------------------------------------------

# A copy of the routed lane gets one setup path and one hold path broken by
# cell swaps and a removed hold buffer, and is routed again. The repair
# stage must find both failures on it and repair them, or the target fails.
ECO_DEMO       := build/eco-demo
ECO_DEMO_BREAK := BREAK_DIR=$(ECO_DEMO)/broken BREAK_SETUP_PS=-30 BREAK_HOLD_PS=-5
ECO_DEMO_STAGE := ECO_FROM=$(ECO_DEMO)/broken ECO_DIR=$(ECO_DEMO)/eco

eco-demo: $(LANE_ROUTE)/3_detail.odb
	@rm -rf $(ECO_DEMO)
	$(call layout_stage,cmp_lane,scripts/eco_break.tcl,$(ECO_DEMO)/broken,break,$(ECO_DEMO_BREAK))
	@sed -n '2,$$p' $(ECO_DEMO)/broken/reports/break.rpt
	$(call layout_stage,cmp_lane,flow/eco.tcl,$(ECO_DEMO)/eco,1_eco,$(ECO_DEMO_STAGE))
	@sed -n '2,$$p' $(ECO_DEMO)/eco/reports/1_eco.rpt
	@awk '$$1 == "result" { result = $$2 } \
	      $$1 == "setup_wns_ss_ps" { setup = $$2 } \
	      $$1 == "hold_wns_ff_ps" { hold = $$2 } \
	      $$1 == "router_violations" { drc = $$2 } \
	      END { exit !(result == "repaired" && setup < 0 && hold < 0 && drc == 0) }' \
	    $(ECO_DEMO)/eco/reports/1_eco.rpt \
	    || { echo "eco-demo: the repair stage did not find and repair both failures"; exit 1; }
	@echo "eco-demo: setup and hold failed on the broken copy and were repaired"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Cells are drawn only when they span a few pixels, so the strip needs width.
PICTURE_WIDTH_cmp_lane   = 1600
PICTURE_WIDTH_kotare_cmp = 4000

$(PICTURES)/kotare_cmp.png: $(LANE_FINAL)/cmp_lane.lef

$(PICTURES)/cmp_lane_routed.png: $(LANE_FINAL)/cmp_lane.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DESIGN=cmp_lane PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_cmp_lane) \
	    $(OPENROAD) scripts/layout_picture.tcl \
	    > $(@D)/cmp_lane_routed.log 2>&1 || { tail -n 20 $(@D)/cmp_lane_routed.log; exit 1; }

$(PICTURES)/kotare_cmp_routed.png: $(TOP_FINAL)/kotare_cmp.def $(LANE_FINAL)/cmp_lane.lef \
        scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DESIGN=kotare_cmp PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_kotare_cmp) \
	    $(OPENROAD) scripts/layout_picture.tcl \
	    > $(@D)/kotare_cmp_routed.log 2>&1 || { tail -n 20 $(@D)/kotare_cmp_routed.log; exit 1; }

$(PICTURES)/%.png: build/%/place/8_placed.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DESIGN=$* PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$*) \
	    $(OPENROAD) scripts/layout_picture.tcl \
	    > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

# The documents carry copies of the routed pictures, scaled for reading.
DOC_IMAGE_WIDTH_cmp_lane   = 500
DOC_IMAGE_WIDTH_kotare_cmp = 1200

doc/images/%_routed.png: $(PICTURES)/%_routed.png
	convert $< -resize $(DOC_IMAGE_WIDTH_$*)x $@

doc-images: doc/images/cmp_lane_routed.png doc/images/kotare_cmp_routed.png

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

check_floorplan = CHECK_DESIGN=$(1) CHECK_DEF=$(2) $(PNR) scripts/check_floorplan.tcl

CHECK_DEMO := $(LANE_PLACE)/check-demo

# The check must be seen to fail. One copy of the settings turns the staging
# memories to MY, and one copy of the DEF mirrors them in the layout while
# the settings stay right. Each run must end with a failure.
check-floorplan-demo: $(LANE_PLACE)/8_placed.def
	@rm -rf $(CHECK_DEMO)
	@mkdir -p $(CHECK_DEMO)/settings
	cp flow/config/*.tcl $(CHECK_DEMO)/settings/
	sed -i 's/^set lane_staging_orient .*/set lane_staging_orient    MY/' $(CHECK_DEMO)/settings/floorplan.tcl
	sed '/ fakeregfile_64x64 /s/ N ;/ FN ;/' $< > $(CHECK_DEMO)/mirrored.def
	@if CHECK_SETTINGS=$(CHECK_DEMO)/settings $(call check_floorplan,cmp_lane,$<) \
	        > $(CHECK_DEMO)/settings.log 2>&1; then \
	    echo "check_floorplan passed wrong settings"; exit 1; fi
	@grep '^FAIL' $(CHECK_DEMO)/settings.log
	@if $(call check_floorplan,cmp_lane,$(CHECK_DEMO)/mirrored.def) \
	        > $(CHECK_DEMO)/mirrored.log 2>&1; then \
	    echo "check_floorplan passed a wrong DEF"; exit 1; fi
	@grep '^FAIL' $(CHECK_DEMO)/mirrored.log
	@echo "check_floorplan failed on both wrong inputs, as it must"

check-floorplan-lane: $(LANE_PLACE)/8_placed.def
	$(call check_floorplan,cmp_lane,$<)

check-floorplan-top: $(TOP_PLACE)/8_placed.def $(LANE_FINAL)/cmp_lane.lef
	$(call check_floorplan,kotare_cmp,$<)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: lane-size lane-place lane-timing lane-views lane-cts lane-route lane-eco lane-final lane-gds \
        lane-final-views lane-signoff-timing lane-signoff lane-picture top-place top-timing place \
        top-cts top-route top-eco top-final top-gds top-final-views top-signoff-timing top-signoff top-picture \
        doc-images handoff pictures check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-demo \
        eco-demo

lane-size: $(LANE_PLACE)/reports/outline.rpt

lane-place: $(LANE_PLACE)/8_placed.odb

lane-timing: $(LANE_PLACE)/reports/timing.rpt

lane-views: $(LANE_VIEWS)

lane-cts: $(LANE_CTS)/1_cts.odb

lane-route: $(LANE_ROUTE)/3_detail.odb

lane-eco: $(LANE_ECO)/1_eco.odb

lane-gds: $(LANE_FINAL)/cmp_lane.gds

lane-final-views: $(LANE_FINAL_VIEWS)

lane-final: lane-gds lane-final-views

lane-picture: $(PICTURES)/cmp_lane_routed.png

top-place: $(TOP_PLACE)/8_placed.odb

top-timing: $(TOP_PLACE)/reports/timing.rpt

place: lane-timing top-timing

top-cts: $(TOP_CTS)/1_cts.odb

top-route: $(TOP_ROUTE)/3_detail.odb

top-eco: $(TOP_ECO)/1_eco.odb

top-gds: $(TOP_FINAL)/kotare_cmp.gds

top-final-views: $(TOP_FINAL_VIEWS)

top-final: top-gds top-final-views

top-picture: $(PICTURES)/kotare_cmp_routed.png

pictures: $(PICTURES)/cmp_lane.png $(PICTURES)/kotare_cmp.png

check-floorplan: check-floorplan-lane check-floorplan-top

LANE_EQ_NETLIST  := $(LANE_PLACE)/8_placed.v
LANE_EARLY_INPUT := $(LANE_PLACE)/8_placed.def
TOP_EARLY_INPUT  := $(TOP_PLACE)/8_placed.def
PHYSICAL_TARGETS += lane-timing check-floorplan-lane lane-final top-final
