# ============================================================================
# release_1_4.mk
# Release 1.4: saturating stall counters as a metal-only ECO
# ============================================================================

R14_LEVEL    := kotare_cmp-1.4
R14_BUILD    := build/$(R14_LEVEL)
R14_SRC      := $(R14_BUILD)/src
R14_SYNTH    := $(R14_BUILD)/synth
R14_FINAL    := $(R14_BUILD)/final
R14_DESIGN   := designs/kotare_cmp-1.4.json
R14_PATCHES  := $(RESPIN_PATCHES_1.3) eco/release-1.4-rtl.patch eco/release-1.4-tb.patch
R14_FILES    := $(call design_files,$(R14_DESIGN))
R14_NETLIST  := $(R14_SYNTH)/kotare_cmp.v
R14_TABLE    := eco/release-1.4-spares.tsv

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The 1.3 sources with the release's patches applied to a copy.
$(R14_SRC)/inputs.sha: FORCE
	$(call write_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(R14_PATCHES),)

$(R14_SRC)/applied: $(R14_SRC)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb
	cp -r rtl tb $(@D)/
	$(foreach patch,$(R14_PATCHES),patch -d $(@D) -p1 --no-backup-if-mismatch -s < $(patch);)
	touch $@

r14-sources: $(R14_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the 1.4 RTL
# ----------------------------------------------------------------------------

# Sign-off compares the changed layout with this netlist. It is not placed.
$(R14_SYNTH)/inputs.sha: FORCE $(TECH) $(R14_SRC)/applied
	$(call write_stamp,$(R14_FILES) constraints/kotare_cmp.func.sdc $(SYNTH_INPUTS) \
	    $(TECH_FILES) $(TECH_DIR)/rc_kotare_cmp.tcl,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(R14_NETLIST): $(R14_SYNTH)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	printf '%s\n' $(R14_FILES) > $(@D)/files.txt
	LANE_LIB= $(SYNTH_RUN) kotare_cmp $(@D)/files.txt $(@D) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.rpt

r14-synth: $(R14_NETLIST)

# ----------------------------------------------------------------------------
# Metal-only change on the routed 1.3 top
# ----------------------------------------------------------------------------

R14_MOVES := eco/release-1.4-moves.tsv
DESIGN_OF_$(R14_LEVEL)  := kotare_cmp
NETLIST_$(R14_LEVEL)    := $(R14_NETLIST)
SETTINGS_$(R14_LEVEL)    = $(TOP_SETTINGS)

$(R14_FINAL)/finish.sha: FORCE $(TECH) $(R13_FINAL)/finish.sha
	$(call stage_stamp,flow/metal_eco.tcl $(TOP_SETTINGS) $(R14_TABLE) $(R14_MOVES) $(R13_FINAL)/finish.sha)

$(R14_FINAL)/kotare_cmp.odb $(R14_FINAL)/kotare_cmp.def $(R14_FINAL)/kotare_cmp.v \
$(R14_FINAL)/kotare_cmp.spef &: $(R14_FINAL)/finish.sha | $(R13_FINAL)/kotare_cmp.odb $(R13_FINAL)/kotare_cmp.spef
	@rm -f $(R14_FINAL)/logs/usage.txt
	$(call layout_stage,$(R14_LEVEL),flow/metal_eco.tcl,$(R14_FINAL),metal_eco, \
	    ECO_BASE_DIR=$(R13_FINAL) ECO_SPARES=$(R14_TABLE) ECO_MOVES=$(R14_MOVES))
	@sed -n '2,$$p' $(R14_FINAL)/reports/metal_eco.rpt

$(R14_FINAL)/gds.sha: FORCE $(TECH) $(R14_FINAL)/finish.sha $(TOP_GDS_BLOCKS)
	$(call write_stamp,flow/gds.py $(GDS_TECH) $(GDS_CELLS) $(TOP_GDS_BLOCKS) $(LANE_FINAL)/cmp_lane.lef \
	    $(R14_FINAL)/finish.sha,$(TOP_GDS_ALLOW_EMPTY) $(TOP_VIA_LAYERS) $(GDS_VERSION))

$(R14_FINAL)/kotare_cmp.gds: $(R14_FINAL)/gds.sha | $(R14_FINAL)/kotare_cmp.def
	@mkdir -p $(@D)/logs
	@echo "layout: $(R14_LEVEL) gds"
	@/usr/bin/time -f 'gds: %e s, %M KB' -a -o $(@D)/logs/usage.txt \
	    $(GDS_PYTHON) flow/gds.py --def $(@D)/kotare_cmp.def --lyt $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS) $(LANE_FINAL)/cmp_lane.lef) $(addprefix --gds ,$(GDS_CELLS)) \
	    $(addprefix --block ,$(TOP_GDS_BLOCKS)) --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' \
	    --via-layers '$(TOP_VIA_LAYERS)' --out $@ > $(@D)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/gds.log; exit 1; }
	@grep '^gds:' $(@D)/logs/gds.log

# The plan's estimate: the change on the 1.3 top, timed on placement
# parasitics, with nothing routed or written.
$(R14_BUILD)/plan/estimate.rpt: $(R14_FINAL)/finish.sha | $(R13_FINAL)/kotare_cmp.odb
	$(call layout_stage,$(R14_LEVEL),flow/metal_eco.tcl,$(@D),estimate, \
	    ECO_BASE_DIR=$(R13_FINAL) ECO_SPARES=$(R14_TABLE) ECO_MOVES=$(R14_MOVES) ECO_ESTIMATE=$@)
	@grep '^metal_eco:' $(@D)/logs/estimate.log
	@cat $@

r14-estimate: $(R14_BUILD)/plan/estimate.rpt

# The views, each in a session of its own, as for 1.3.
$(R14_FINAL)/view_%.sha: FORCE $(TECH) $(R14_FINAL)/finish.sha
	$(call stage_stamp,flow/top_views.tcl $(PLACE_SETTINGS) constraints/kotare_cmp.func.sdc $(R14_FINAL)/finish.sha)

$(R14_FINAL)/kotare_cmp.lef: $(R14_FINAL)/view_abstract.sha | $(R14_FINAL)/kotare_cmp.odb
	$(call layout_stage,$(R14_LEVEL),flow/top_views.tcl,$(@D),view_abstract,VIEW=abstract)

R14_VIEWS := $(addprefix $(R14_FINAL)/,kotare_cmp.lef kotare_cmp_SS.lib kotare_cmp_TT.lib kotare_cmp_FF.lib)

r14-layout: $(R14_FINAL)/kotare_cmp.gds

# ----------------------------------------------------------------------------
# Sign-off of the 1.4 top
# ----------------------------------------------------------------------------

r14-signoff-timing: $(R14_FINAL)/kotare_cmp.def $(R14_FINAL)/kotare_cmp.gds $(R14_NETLIST)
	$(SIGNOFF) run signoff/kotare_cmp-1.4.toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks,frozen \
	    --out build/signoff-1.4-timing

r14-signoff: $(R14_FINAL)/kotare_cmp.def $(R14_FINAL)/kotare_cmp.gds $(R14_NETLIST)
	$(SIGNOFF) run signoff/kotare_cmp-1.4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

r14-final: r14-layout $(R14_VIEWS)

# ----------------------------------------------------------------------------
# Checks of the 1.4 top
# ----------------------------------------------------------------------------

# The chains, the flat timing, the timing model, the clock arrivals, the
# four-state reset, the capture and reset-after-shift tests and the spare
# check, on the 1.4 layout and netlist with the 1.3 shift constraints. The
# capture test reads each clock gate's enable from the 1.3 netlist, which a
# faulty 1.4 copy cannot move.
R14_CHECKS_DIR := build/checks-1.4
R14_CHECK_VARIABLES := CHECKS_DIR=$(R14_CHECKS_DIR) LEVEL_DIR_top=$(R14_BUILD) \
                       TOP_SCAN_NETLIST=$(R14_FINAL)/kotare_cmp.v TOP_CHAIN_RULES="$(R13_CHAIN_RULES)" \
                       XPROP_TOP_FILES="$(R14_FILES)" XPROP_BENCH=$(R14_SRC)/tb/xprop_tb.sv \
                       SCAN_BENCH=$(R14_SRC)/tb/scan_shift_tb.sv TOP_FINAL_VIEWS="$(R14_VIEWS)" \
                       SIGNOFF_RUNS_kotare_cmp="build/signoff/$(R14_LEVEL) build/signoff-1.4-timing" \
                       FLAT_TOP_SDC_shift=$(R13_SHIFT_SDC) SCAN_ENABLE_NETLIST=$(R13_FINAL)/kotare_cmp.v
R14_CHECKS := check-scan-top check-scan-demo check-xprop check-flat check-model-top check-clock-top \
              check-capture check-capture-demo check-capture-gate-demo check-capture-lane-demo \
              check-reset-shift check-reset-shift-hresetn-demo \
              check-spares-1.4 check-spares-1.4-demo check-mask-layers check-mask-layers-demo

r14-checks: r14-final
	@failed=""; \
	for check in $(R14_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(R14_CHECK_VARIABLES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "r14-checks: failed:$$failed"; exit 1; fi; \
	echo "r14-checks: every check passed"

# ----------------------------------------------------------------------------
# Equivalence of the 1.4 top
# ----------------------------------------------------------------------------

# The final 1.4 netlist against the 1.4 RTL, and the final 1.3 netlist
# against the same RTL, which must show a difference.
R14_EQ_DIR := build/eq/$(R14_LEVEL)

$(R14_EQ_DIR)/files.txt: $(R14_SRC)/applied
	@mkdir -p $(@D)
	printf '%s\n' $(R14_FILES) > $@

eq-1.4: $(TECH) $(R14_EQ_DIR)/files.txt $(R14_FINAL)/kotare_cmp.v $(R14_NETLIST)
	$(EQ_TOP_RUN) $(R14_FINAL)/kotare_cmp.v $(R14_SYNTH)/stages $(R14_EQ_DIR)/files.txt $(R14_EQ_DIR)/final

eq-1.4-demo: $(TECH) $(R14_EQ_DIR)/files.txt $(R13_FINAL)/kotare_cmp.v $(R14_NETLIST)
	@status=0; $(EQ_TOP_RUN) $(R13_FINAL)/kotare_cmp.v $(R14_SYNTH)/stages $(R14_EQ_DIR)/files.txt \
	    $(R14_EQ_DIR)/release-1.3 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eq-1.4-demo: ended with $$status, not with a difference"; exit 1; fi
	@echo "eq-1.4-demo: the final 1.3 netlist differs from the 1.4 RTL, as it must"

.PHONY: r14-checks eq-1.4 eq-1.4-demo

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The 1.4 top's views beside the earlier releases', both modes' constraints
# resolved on its own database, the spare table with the used spares
# marked, and the list of mask layers that differ from the 1.3 top.
R14_HANDOFF := $(HANDOFF)/$(R14_LEVEL)

handoff-$(R14_LEVEL): r14-final
	@rm -rf $(R14_HANDOFF)
	@mkdir -p $(R14_HANDOFF)/logs
	cp $(addprefix $(R14_FINAL)/,kotare_cmp.gds kotare_cmp.v kotare_cmp.spef) $(R14_VIEWS) $(R14_HANDOFF)/
	@$(foreach mode,func shift,echo "handoff: $(R14_LEVEL) $(mode) constraints"; \
	    DESIGN=kotare_cmp LEVEL_DIR=$(R14_BUILD) SDC=constraints/kotare_cmp.func.sdc MODE=$(mode) \
	    MODE_SDC=$(if $(filter shift,$(mode)),$(R13_SHIFT_SDC)) \
	    HANDOFF_SDC=$(R14_HANDOFF)/kotare_cmp.$(mode).sdc \
	    $(PNR) flow/handoff_sdc.tcl > $(R14_HANDOFF)/logs/sdc_$(mode).log 2>&1 \
	    || { tail -n 20 $(R14_HANDOFF)/logs/sdc_$(mode).log; exit 1; };)
	@$(MAKE) --no-print-directory spare-table-1.4
	@$(MAKE) --no-print-directory check-mask-layers MASK_REPORT=$(R14_HANDOFF)/kotare_cmp.mask_layers.rpt \
	    > $(R14_HANDOFF)/logs/mask_layers.log 2>&1 || { tail -n 20 $(R14_HANDOFF)/logs/mask_layers.log; exit 1; }
	@tail -n 1 $(R14_HANDOFF)/logs/mask_layers.log
	@ls $(R14_HANDOFF)

handoff: handoff-$(R14_LEVEL)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The routed 1.4 top as 1.3's picture draws it, and the used spares alone
# with the wires of the change's new nets, in the part of the top region
# between lane 1 and the first banks that holds them.
R14_PICTURE_AREA := 185 0 255 70
R14_USED := $(shell sed -n 's/^\(spare_[0-9]*_[0-9]*\)\t.*/\1/p' $(R14_TABLE))

$(PICTURES)/$(R14_LEVEL)_routed.png: $(R14_FINAL)/kotare_cmp.def $(LANE_FINAL)/cmp_lane.lef \
        scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DESIGN=kotare_cmp PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_kotare_cmp) \
	    $(OPENROAD) scripts/layout_picture.tcl \
	    > $(@D)/$(R14_LEVEL)_routed.log 2>&1 || { tail -n 20 $(@D)/$(R14_LEVEL)_routed.log; exit 1; }

$(PICTURES)/$(R14_LEVEL)_change.png: $(R14_FINAL)/kotare_cmp.def $(LANE_FINAL)/cmp_lane.lef scripts/eco_picture.tcl \
        $(R14_TABLE)
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_KEEP='$(R14_USED)' PICTURE_NETS='eco14_*' PICTURE_PNG=$@ \
	    PICTURE_AREA='$(R14_PICTURE_AREA)' PICTURE_WIDTH=1600 $(OPENROAD) scripts/eco_picture.tcl \
	    > $(@D)/$(R14_LEVEL)_change.log 2>&1 || { tail -n 20 $(@D)/$(R14_LEVEL)_change.log; exit 1; }

DOC_IMAGE_WIDTH_$(R14_LEVEL) = 1000

doc/images/$(R14_LEVEL)_%.png: $(PICTURES)/$(R14_LEVEL)_%.png
	convert $< -resize $(DOC_IMAGE_WIDTH_$(R14_LEVEL))x $@

r14-doc-images: doc/images/$(R14_LEVEL)_routed.png doc/images/$(R14_LEVEL)_change.png

.PHONY: handoff-$(R14_LEVEL) r14-doc-images

PHYSICAL_TARGETS += r14-final

.SECONDARY: $(R14_SRC)/inputs.sha $(R14_SYNTH)/inputs.sha $(R14_FINAL)/finish.sha $(R14_FINAL)/gds.sha \
            $(foreach view,abstract SS TT FF,$(R14_FINAL)/view_$(view).sha)

.PHONY: r14-sources r14-synth r14-estimate r14-layout r14-final r14-signoff-timing r14-signoff
