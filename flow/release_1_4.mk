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

.SECONDARY: $(R14_SRC)/inputs.sha $(R14_SYNTH)/inputs.sha

.PHONY: r14-sources r14-synth
