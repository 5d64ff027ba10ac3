# ============================================================================
# release_1_3.mk
# Release 1.3: spares, scan enable timed in shift mode
# ============================================================================

R13_LEVEL   := kotare_cmp-1.3
R13_BUILD   := build/$(R13_LEVEL)
R13_SRC     := $(R13_BUILD)/src
R13_SYNTH   := $(R13_BUILD)/synth
R13_PLACE   := $(R13_BUILD)/place
R13_FINAL   := $(R13_BUILD)/final
R13_DESIGN  := designs/kotare_cmp-1.3.json
R13_FILES   := $(RESPIN_FILES_1.3)
R13_NETLIST := $(R13_SYNTH)/kotare_cmp.v
R13_VIEWS   := $(call respin_views,1.3)
R13_SETTINGS := flow/config/release-1.3.tcl
R13_SHIFT_SDC := constraints/kotare_cmp-1.3.shift.sdc

# Chains and their targets are those of 1.2. The spare flops join none.
R13_CHAIN_RULES := $(R12_CHAIN_RULES) --spare spare_

# Spare targets (Release 1.3 Change and Implementation Plan, section 2)
R13_SPARE_MIX      := SDFHx1=5,INVx1=3,AO32x1=3,AO221x1=2,XOR2x2=2,AND2x2=2,NAND2x1=2,OA22x2=1,OR2x2=1,AO21x1=1,NOR2x1=1,BUFx4=1,TIEHIx1=1
R13_SPARE_CLUSTERS := 26
R13_SPARE_RADIUS   := 30

# ----------------------------------------------------------------------------
# Lane views with scan_en arcs
# ----------------------------------------------------------------------------

# The routed lane, written again from constraints that leave scan_en free,
# one corner a session.
$(LANE_FINAL)/view_scan_%.sha: FORCE $(TECH) $(LANE_FINAL)/finish.sha
	$(call stage_stamp,flow/lane_views.tcl constraints/cmp_lane.scan_view.sdc constraints/cmp_lane.func.sdc \
	    $(PLACE_SETTINGS) $(LANE_FINAL)/finish.sha)

$(LANE_FINAL)/cmp_lane_scan_%.lib: $(LANE_FINAL)/view_scan_%.sha | $(LANE_FINAL)/cmp_lane.odb
	$(call layout_stage,cmp_lane,flow/lane_views.tcl,$(LANE_FINAL),view_scan_$*, \
	    VIEW=$* VIEW_NAME=cmp_lane_scan SDC=constraints/cmp_lane.scan_view.sdc)

lane-scan-views: $(LANE_SCAN_VIEWS)

# Each corner's second view must differ from the first at scan_en alone, and
# the SS view against the FF scan view must fail.
compare_views = python3 scripts/compare_views.py --base $(LANE_FINAL)/cmp_lane_$(1).lib \
                --view $(LANE_FINAL)/cmp_lane_scan_$(2).lib --pin scan_en

check-lane-scan-views: $(LANE_FINAL_VIEWS) $(LANE_SCAN_VIEWS)
	@$(foreach corner,SS TT FF,echo "$(corner): $$($(call compare_views,$(corner),$(corner)) | tail -n 1)";)
	@$(foreach corner,SS TT FF,$(call compare_views,$(corner),$(corner)) > /dev/null &&) true
	@if $(call compare_views,SS,FF) > /dev/null; then \
	    echo "check-lane-scan-views: the SS view passed against the FF scan view"; exit 1; fi
	@echo "check-lane-scan-views: the scan views differ at scan_en alone, and the SS view against the FF scan view failed, as it must"

# ----------------------------------------------------------------------------
# Spares and shift repair
# ----------------------------------------------------------------------------

# Spares go in after the scan swap, and global placement starts from them.
$(R13_PLACE)/5_spares.sha: FORCE $(TECH) $(R13_PLACE)/5_scan.sha
	$(call stage_stamp,flow/spares.tcl $(PLACE_SETTINGS) $(R13_PLACE)/5_scan.sha)

$(R13_PLACE)/5_spares.odb: $(R13_PLACE)/5_spares.sha | $(R13_PLACE)/5_scan.odb
	$(call layout_stage,$(R13_LEVEL),flow/spares.tcl,$(@D),5_spares)

$(R13_PLACE)/6_global.sha: FORCE $(TECH) $(R13_PLACE)/5_spares.sha
	$(call stage_stamp,flow/global_place.tcl $(PLACE_SETTINGS) $(R13_PLACE)/5_spares.sha)

$(R13_PLACE)/6_global.odb: $(R13_PLACE)/6_global.sha | $(R13_PLACE)/5_spares.odb
	$(call layout_stage,$(R13_LEVEL),flow/global_place.tcl,$(@D),6_global)

# Hold repair with the shift constraints after the tree, and global routing
# from its database.
$(R13_BUILD)/cts/2_shift.sha: FORCE $(TECH) $(R13_BUILD)/cts/1_cts.sha
	$(call stage_stamp,flow/shift_repair.tcl $(R13_SHIFT_SDC) $(SETTINGS_$(R13_LEVEL)) $(R13_BUILD)/cts/1_cts.sha)

$(R13_BUILD)/cts/2_shift.odb: $(R13_BUILD)/cts/2_shift.sha | $(R13_BUILD)/cts/1_cts.odb
	$(call layout_stage,$(R13_LEVEL),flow/shift_repair.tcl,$(@D),2_shift)

$(R13_BUILD)/route/2_global.sha: FORCE $(TECH) $(R13_BUILD)/cts/2_shift.sha
	$(call stage_stamp,flow/global_route.tcl $(SETTINGS_$(R13_LEVEL)) $(R13_BUILD)/cts/2_shift.sha)

$(R13_BUILD)/route/2_global.odb: $(R13_BUILD)/route/2_global.sha | $(R13_BUILD)/cts/2_shift.odb
	@rm -f $(@D)/logs/usage.txt
	$(call layout_stage,$(R13_LEVEL),flow/global_route.tcl,$(@D),2_global)

.SECONDARY: $(R13_PLACE)/5_spares.sha $(R13_PLACE)/5_spares.odb $(R13_BUILD)/cts/2_shift.sha \
            $(R13_BUILD)/cts/2_shift.odb $(foreach corner,SS TT FF,$(LANE_FINAL)/view_scan_$(corner).sha)

r13-sources: $(R13_SRC)/applied

r13-synth: $(R13_NETLIST)

r13-place: $(R13_PLACE)/8_placed.odb

r13-timing: $(R13_PLACE)/reports/timing.rpt

r13-cts: $(R13_BUILD)/cts/2_shift.odb

r13-route: $(R13_BUILD)/route/3_detail.odb

r13-layout: $(R13_FINAL)/kotare_cmp.gds

r13-final: r13-layout $(R13_VIEWS)

.PHONY: lane-scan-views check-lane-scan-views r13-sources r13-synth r13-place r13-timing r13-cts r13-route r13-layout r13-final

# ----------------------------------------------------------------------------
# Floorplan, scan and spare targets of the placed top
# ----------------------------------------------------------------------------

# As for 1.2, on the placed 1.3 top, and the spares measured on the placed
# layout against the stage's plan.
R13_FLOORPLAN_DIR := $(CHECKS_DIR)/floorplan-1.3

check-floorplan-1.3: $(R13_PLACE)/8_placed.def $(LANE_FINAL)/cmp_lane.lef $(SIM_CELLS) $(LANE_FINAL)/cmp_lane.v
	$(call check_floorplan,kotare_cmp,$(R13_PLACE)/8_placed.def)
	@rm -rf $(R13_FLOORPLAN_DIR)
	@mkdir -p $(R13_FLOORPLAN_DIR)
	$(call trace_chains,$(R13_FLOORPLAN_DIR),kotare_cmp,$(R13_PLACE)/8_placed.v $(LANE_FINAL)/cmp_lane.v, \
	    $(TOP_MACRO_MODELS),$(R13_CHAIN_RULES))

R13_SPARE_VARIABLES := SPARE_PLAN=$(R13_PLACE)/spares.tsv SPARE_MIX=$(R13_SPARE_MIX) \
                       SPARE_CLUSTERS=$(R13_SPARE_CLUSTERS) SPARE_RADIUS=$(R13_SPARE_RADIUS)

# Before the tree, a spare flop's clock pin is on the clock port's own net.
R13_PLACED_SPARES := $(R13_SPARE_VARIABLES) SPARE_DEF=$(R13_PLACE)/8_placed.def SPARE_FLAGS=--placed \
                     CHECKS_DIR=$(CHECKS_DIR)/placed-1.3

check-spares-placed-1.3: $(R13_PLACE)/8_placed.def
	@$(MAKE) --no-print-directory check-spares $(R13_PLACED_SPARES)

check-spares-placed-1.3-demo: $(R13_PLACE)/8_placed.def
	@$(MAKE) --no-print-directory check-spares-demo $(R13_PLACED_SPARES)

.PHONY: check-floorplan-1.3 check-spares-placed-1.3 check-spares-placed-1.3-demo

# ----------------------------------------------------------------------------
# Sign-off and checks of the 1.3 top
# ----------------------------------------------------------------------------

r13-signoff-timing: $(R13_FINAL)/kotare_cmp.def $(R13_FINAL)/kotare_cmp.gds
	$(SIGNOFF) run signoff/kotare_cmp-1.3.toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks,constrained,exceptions \
	    --out build/signoff-1.3-timing

r13-signoff: $(R13_FINAL)/kotare_cmp.def $(R13_FINAL)/kotare_cmp.gds
	$(SIGNOFF) run signoff/kotare_cmp-1.3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Early sign-off on the synthesized 1.3 netlist, as CI runs it.
r13-early: $(R13_NETLIST) $(LANE_SCAN_VIEWS)
	$(SIGNOFF) run signoff/kotare_cmp-1.3.toml -j $(SIGNOFF_JOBS) --early $(R13_NETLIST) \
	    --out build/signoff-early-$(R13_LEVEL)

# The project's checks on the 1.3 top, with its own folders, and the spare,
# capture and reset-after-shift checks on its final layout and netlist.
R13_CHECKS_DIR := build/checks-1.3
R13_CHECK_VARIABLES := CHECKS_DIR=$(R13_CHECKS_DIR) LEVEL_DIR_top=$(R13_BUILD) \
                       TOP_SCAN_NETLIST=$(R13_FINAL)/kotare_cmp.v TOP_CHAIN_RULES="$(R13_CHAIN_RULES)" \
                       XPROP_TOP_FILES="$(R13_FILES)" XPROP_BENCH=$(R13_SRC)/tb/xprop_tb.sv \
                       SCAN_BENCH=$(R13_SRC)/tb/scan_shift_tb.sv TOP_FINAL_VIEWS="$(R13_VIEWS)" \
                       SIGNOFF_RUNS_kotare_cmp="build/signoff/$(R13_LEVEL) build/signoff-1.3-timing" \
                       FLAT_TOP_SDC_shift=$(R13_SHIFT_SDC) CELLS_SPARE_PLAN=$(R13_PLACE)/spares.tsv \
                       CELLS_SHIFT_STAGE="2_shift $(R13_BUILD)/cts/2_shift.def" \
                       $(R13_SPARE_VARIABLES) SPARE_DEF=$(R13_FINAL)/kotare_cmp.def
R13_CHECKS := check-scan-top check-scan-demo check-xprop check-margins-top check-vt-top check-cells-top \
              check-utilization-top check-clock-top check-rc-top check-correlation-top check-flat \
              check-model-top check-floorplan-1.3 check-spares check-spares-demo \
              check-capture check-capture-demo check-reset-shift check-reset-shift-demo

r13-checks: r13-final $(R13_PLACE)/reports/timing.rpt
	@failed=""; \
	for check in $(R13_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(R13_CHECK_VARIABLES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "r13-checks: failed:$$failed"; exit 1; fi; \
	echo "r13-checks: every check passed"

# The worst slack through scan_en at SS and FF on the final layout and the
# flow's extraction, for flops, clock gates and the lanes' scan_en pins.
R13_ENABLE_DIR := $(R13_CHECKS_DIR)/scan-enable
scan_enable_slack = ENABLE_DB=$(R13_FINAL)/kotare_cmp.odb ENABLE_SPEF=$(R13_FINAL)/kotare_cmp.spef \
                    ENABLE_SDC=$(R13_SHIFT_SDC) ENABLE_PARTITION_LIB=$(LANE_FINAL)/cmp_lane_scan_$(1).lib \
                    ENABLE_CORNER=$(1) ENABLE_OUT=$(R13_ENABLE_DIR)/$(1).tsv \
                    $(PNR) scripts/scan_enable_slack.tcl > $(R13_ENABLE_DIR)/$(1).log 2>&1 \
                    || { tail -n 20 $(R13_ENABLE_DIR)/$(1).log; exit 1; }

report-scan-enable: $(R13_FINAL)/kotare_cmp.odb $(R13_FINAL)/kotare_cmp.spef $(LANE_SCAN_VIEWS)
	@mkdir -p $(R13_ENABLE_DIR)
	@$(call scan_enable_slack,SS)
	@$(call scan_enable_slack,FF)
	@cat $(R13_ENABLE_DIR)/SS.tsv; sed 1d $(R13_ENABLE_DIR)/FF.tsv

.PHONY: r13-signoff-timing r13-signoff r13-early r13-checks report-scan-enable

# ----------------------------------------------------------------------------
# Equivalence of the 1.3 top
# ----------------------------------------------------------------------------

# The final netlist, spares included, against the 1.3 RTL, and once a copy
# with hrdata[0] and hrdata[1] swapped, which must show a difference.
R13_EQ_DIR := build/eq/$(R13_LEVEL)

$(R13_EQ_DIR)/files.txt: $(R13_SRC)/applied
	@mkdir -p $(@D)
	printf '%s\n' $(R13_FILES) > $@

eq-1.3: $(TECH) $(R13_EQ_DIR)/files.txt $(R13_FINAL)/kotare_cmp.v
	$(EQ_TOP_RUN) $(R13_FINAL)/kotare_cmp.v $(R13_SYNTH)/stages $(R13_EQ_DIR)/files.txt $(R13_EQ_DIR)/final

eq-1.3-demo: $(TECH) $(R13_EQ_DIR)/files.txt $(R13_FINAL)/kotare_cmp.v
	@mkdir -p $(R13_EQ_DIR)/swapped
	python3 scripts/swap_drivers.py $(R13_FINAL)/kotare_cmp.v $(R13_EQ_DIR)/swapped/kotare_cmp.v 'hrdata[0]' 'hrdata[1]'
	@status=0; $(EQ_TOP_RUN) $(R13_EQ_DIR)/swapped/kotare_cmp.v $(R13_SYNTH)/stages $(R13_EQ_DIR)/files.txt \
	    $(R13_EQ_DIR)/swapped/eq || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eq-1.3-demo: ended with $$status, not with a difference"; exit 1; fi
	@echo "eq-1.3-demo: the netlist with swapped read-data drivers differs from the 1.3 RTL, as it must"

.PHONY: eq-1.3 eq-1.3-demo

# ----------------------------------------------------------------------------
# Hand-off, pin table and picture
# ----------------------------------------------------------------------------

# The 1.3 top's views beside the earlier releases', both modes' constraints
# resolved on its own database, and the spare table.
R13_HANDOFF := $(HANDOFF)/$(R13_LEVEL)

handoff-$(R13_LEVEL): r13-final
	@rm -rf $(R13_HANDOFF)
	@mkdir -p $(R13_HANDOFF)/logs
	cp $(addprefix $(R13_FINAL)/,kotare_cmp.gds kotare_cmp.v kotare_cmp.spef) $(R13_VIEWS) $(R13_HANDOFF)/
	@$(foreach mode,func shift,echo "handoff: $(R13_LEVEL) $(mode) constraints"; \
	    DESIGN=kotare_cmp LEVEL_DIR=$(R13_BUILD) SDC=constraints/kotare_cmp.func.sdc MODE=$(mode) \
	    MODE_SDC=$(if $(filter shift,$(mode)),$(R13_SHIFT_SDC)) \
	    HANDOFF_SDC=$(R13_HANDOFF)/kotare_cmp.$(mode).sdc \
	    $(PNR) flow/handoff_sdc.tcl > $(R13_HANDOFF)/logs/sdc_$(mode).log 2>&1 \
	    || { tail -n 20 $(R13_HANDOFF)/logs/sdc_$(mode).log; exit 1; };)
	@$(MAKE) --no-print-directory spare-table SPARE_DEF=$(R13_FINAL)/kotare_cmp.def \
	    SPARE_TABLE=$(R13_HANDOFF)/kotare_cmp.spares.csv
	@ls $(R13_HANDOFF)

handoff: handoff-$(R13_LEVEL)

R13_PIN_TABLE_RUN ?= R023
R13_PIN_TABLE_RST := doc/integration_pins-1.3.rst
R13_PIN_TABLE_CSV := doc/integration_pins-1.3.csv

pin-table-1.3: $(R13_SRC)/applied
	@test -f $(R13_FINAL)/kotare_cmp.def || { echo "pin-table-1.3: no $(R13_FINAL)/kotare_cmp.def"; exit 1; }
	python3 scripts/pin_table.py --def $(R13_FINAL)/kotare_cmp.def --rtl $(R13_SRC)/rtl/kotare_cmp.sv \
	    --top kotare_cmp --rst $(R13_PIN_TABLE_RST) --csv $(R13_PIN_TABLE_CSV) \
	    --source 'the final layout of $(R13_PIN_TABLE_RUN)'

$(PICTURES)/$(R13_LEVEL)_routed.png: $(R13_FINAL)/kotare_cmp.def $(LANE_FINAL)/cmp_lane.lef \
        scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DESIGN=kotare_cmp PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_kotare_cmp) \
	    $(OPENROAD) scripts/layout_picture.tcl \
	    > $(@D)/$(R13_LEVEL)_routed.log 2>&1 || { tail -n 20 $(@D)/$(R13_LEVEL)_routed.log; exit 1; }

# The spare clusters alone among the lanes and the banks
$(PICTURES)/$(R13_LEVEL)_spares.png: $(R13_FINAL)/kotare_cmp.def $(LANE_FINAL)/cmp_lane.lef scripts/eco_picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_KEEP='spare_*' PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_kotare_cmp) \
	    $(OPENROAD) scripts/eco_picture.tcl \
	    > $(@D)/$(R13_LEVEL)_spares.log 2>&1 || { tail -n 20 $(@D)/$(R13_LEVEL)_spares.log; exit 1; }

doc/images/$(R13_LEVEL)_spares.png: $(PICTURES)/$(R13_LEVEL)_spares.png
	convert $< -resize $(DOC_IMAGE_WIDTH_$(R13_LEVEL))x $@

DOC_IMAGE_WIDTH_$(R13_LEVEL) = 1200

r13-doc-images: doc/images/$(R13_LEVEL)_routed.png doc/images/$(R13_LEVEL)_spares.png

.PHONY: handoff-$(R13_LEVEL) pin-table-1.3 r13-doc-images

PHYSICAL_TARGETS += r13-final
