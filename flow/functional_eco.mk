# ============================================================================
# functional_eco.mk
# Release 1.1 as a functional ECO on the routed 1.0 top
# ============================================================================

ECO_BUILD   := build/kotare_cmp-1.1
ECO_SRC     := $(ECO_BUILD)/src
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_ROUTE   := $(ECO_BUILD)/route
ECO_FINAL   := $(ECO_BUILD)/final
ECO_DESIGN  := designs/kotare_cmp-1.1.json
ECO_PATCHES := eco/release-1.1-rtl.patch eco/release-1.1-tb.patch
ECO_FILES   := $(call design_files,$(ECO_DESIGN))
ECO_NETLIST := $(ECO_SYNTH)/kotare_cmp.v
ECO_VIEWS   := $(ECO_FINAL)/kotare_cmp.lef $(ECO_FINAL)/kotare_cmp_SS.lib \
               $(ECO_FINAL)/kotare_cmp_TT.lib $(ECO_FINAL)/kotare_cmp_FF.lib

ECO_SETTINGS := $(TOP_SETTINGS) flow/config/functional_eco.tcl

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The 1.0 RTL and testbench stay as they are. The build copies both and
# applies the release's patches to the copies.
$(ECO_SRC)/inputs.sha: FORCE
	$(call write_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(patch);)
	touch $@

eco-sources: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the changed top
# ----------------------------------------------------------------------------

$(ECO_SYNTH)/inputs.sha: FORCE $(TECH) $(ECO_SRC)/applied
	$(call write_stamp,$(ECO_FILES) constraints/kotare_cmp.func.sdc $(SYNTH_INPUTS) \
	    $(TECH_FILES) $(TECH_DIR)/rc_kotare_cmp.tcl,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	printf '%s\n' $(ECO_FILES) > $(@D)/files.txt
	LANE_LIB= $(SYNTH_RUN) kotare_cmp $(@D)/files.txt $(@D) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.rpt

# ----------------------------------------------------------------------------
# Scan netlist of the change
# ----------------------------------------------------------------------------

# The routed 1.0 top's scan connections, by source, and the changed netlist
# with the same scan flops and chains, the new flops stitched in.
$(ECO_BUILD)/scan_map.sha: FORCE $(TECH) $(TOP_FINAL)/finish.sha
	$(call stage_stamp,flow/eco_scan_map.tcl $(ECO_SETTINGS) $(TOP_FINAL)/finish.sha)

$(ECO_BUILD)/scan_map.txt: $(ECO_BUILD)/scan_map.sha | $(TOP_FINAL)/kotare_cmp.odb
	$(call layout_stage,kotare_cmp,flow/eco_scan_map.tcl,$(ECO_BUILD),scan_map, \
	    ECO_BASE=$(TOP_FINAL)/kotare_cmp.odb ECO_SCAN_MAP=$@)

$(ECO_BUILD)/target.sha: FORCE $(TECH) $(ECO_NETLIST) $(ECO_BUILD)/scan_map.txt
	$(call stage_stamp,flow/eco_target.tcl $(ECO_SETTINGS) $(ECO_NETLIST) $(ECO_BUILD)/scan_map.txt)

$(ECO_BUILD)/target.v: $(ECO_BUILD)/target.sha
	$(call layout_stage,kotare_cmp,flow/eco_target.tcl,$(ECO_BUILD),target, \
	    NETLIST=$(ECO_NETLIST) ECO_SCAN_MAP=$(ECO_BUILD)/scan_map.txt ECO_TARGET=$@)
	@grep '^eco:' $(ECO_BUILD)/logs/target.log

# ----------------------------------------------------------------------------
# ECO on the routed 1.0 top
# ----------------------------------------------------------------------------

$(ECO_FINAL)/eco.sha: FORCE $(TECH) $(TOP_FINAL)/finish.sha $(ECO_BUILD)/target.v
	$(call stage_stamp,flow/functional_eco.tcl $(ECO_SETTINGS) $(ECO_HOOK) $(TOP_FINAL)/finish.sha \
	    $(ECO_BUILD)/target.v)

$(ECO_FINAL)/kotare_cmp.odb $(ECO_FINAL)/kotare_cmp.def $(ECO_FINAL)/kotare_cmp.v \
$(ECO_FINAL)/kotare_cmp.spef &: $(ECO_FINAL)/eco.sha | $(TOP_FINAL)/kotare_cmp.odb
	@rm -f $(ECO_FINAL)/logs/usage.txt
	$(call layout_stage,kotare_cmp,flow/functional_eco.tcl,$(ECO_FINAL),functional_eco, \
	    ECO_BASE_DIR=$(TOP_FINAL) ECO_DIR=$(ECO_BUILD) ECO_TARGET=$(ECO_BUILD)/target.v ECO_HOOK=$(ECO_HOOK))
	@sed -n '2,$$p' $(ECO_FINAL)/reports/functional_eco.rpt | grep -v '^removed\|^moved'

$(ECO_FINAL)/gds.sha: FORCE $(TECH) $(ECO_FINAL)/eco.sha $(TOP_GDS_BLOCKS)
	$(call write_stamp,flow/gds.py $(GDS_TECH) $(GDS_CELLS) $(TOP_GDS_BLOCKS) $(LANE_FINAL)/cmp_lane.lef \
	    $(ECO_FINAL)/eco.sha,$(TOP_GDS_ALLOW_EMPTY) $(TOP_VIA_LAYERS) $(GDS_VERSION))

$(ECO_FINAL)/kotare_cmp.gds: $(ECO_FINAL)/gds.sha | $(ECO_FINAL)/kotare_cmp.def
	@mkdir -p $(@D)/logs
	@echo "layout: kotare_cmp-1.1 gds"
	@/usr/bin/time -f 'gds: %e s, %M KB' -a -o $(@D)/logs/usage.txt \
	    $(GDS_PYTHON) flow/gds.py --def $(ECO_FINAL)/kotare_cmp.def --lyt $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS) $(LANE_FINAL)/cmp_lane.lef) $(addprefix --gds ,$(GDS_CELLS)) \
	    $(addprefix --block ,$(TOP_GDS_BLOCKS)) --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' \
	    --via-layers '$(TOP_VIA_LAYERS)' --out $@ > $(@D)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/gds.log; exit 1; }
	@grep '^gds:' $(@D)/logs/gds.log

# The same views as 1.0's, each in a session of its own.
$(ECO_FINAL)/view_%.sha: FORCE $(TECH) $(ECO_FINAL)/eco.sha
	$(call stage_stamp,flow/top_views.tcl $(PLACE_SETTINGS) constraints/kotare_cmp.func.sdc \
	    $(ECO_FINAL)/eco.sha)

$(ECO_FINAL)/kotare_cmp.lef: $(ECO_FINAL)/view_abstract.sha | $(ECO_FINAL)/kotare_cmp.odb
	$(call layout_stage,kotare_cmp,flow/top_views.tcl,$(ECO_FINAL),view_abstract,VIEW=abstract VIEW_DIR=$(ECO_FINAL))

$(ECO_FINAL)/kotare_cmp_%.lib: $(ECO_FINAL)/view_%.sha | $(ECO_FINAL)/kotare_cmp.odb
	$(call layout_stage,kotare_cmp,flow/top_views.tcl,$(ECO_FINAL),view_$*,VIEW=$* VIEW_DIR=$(ECO_FINAL))

.SECONDARY: $(ECO_SRC)/inputs.sha $(ECO_SYNTH)/inputs.sha $(ECO_BUILD)/scan_map.sha $(ECO_BUILD)/target.sha \
            $(ECO_FINAL)/eco.sha $(ECO_FINAL)/gds.sha $(foreach view,abstract SS TT FF,$(ECO_FINAL)/view_$(view).sha)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The routed top as 1.0's picture draws it, and the new cells alone over the
# 1.0 outline.
$(PICTURES)/kotare_cmp-1.1_routed.png: $(ECO_FINAL)/kotare_cmp.def $(LANE_FINAL)/cmp_lane.lef \
        scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DESIGN=kotare_cmp PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_kotare_cmp) \
	    $(OPENROAD) scripts/layout_picture.tcl \
	    > $(@D)/kotare_cmp-1.1_routed.log 2>&1 || { tail -n 20 $(@D)/kotare_cmp-1.1_routed.log; exit 1; }

$(PICTURES)/kotare_cmp-1.1_eco.png: $(ECO_FINAL)/kotare_cmp.def $(TOP_FINAL)/kotare_cmp.def \
        $(LANE_FINAL)/cmp_lane.lef scripts/eco_picture.tcl
	@mkdir -p $(@D)
	DESIGN=kotare_cmp PICTURE_DEF=$< PICTURE_BASE_DEF=$(TOP_FINAL)/kotare_cmp.def PICTURE_PNG=$@ \
	    PICTURE_WIDTH=$(PICTURE_WIDTH_kotare_cmp) $(OPENROAD) scripts/eco_picture.tcl \
	    > $(@D)/kotare_cmp-1.1_eco.log 2>&1 || { tail -n 20 $(@D)/kotare_cmp-1.1_eco.log; exit 1; }

DOC_IMAGE_WIDTH_kotare_cmp-1.1 = 1200

doc/images/kotare_cmp-1.1_%.png: $(PICTURES)/kotare_cmp-1.1_%.png
	convert $< -resize $(DOC_IMAGE_WIDTH_kotare_cmp-1.1)x $@

eco-pictures: $(PICTURES)/kotare_cmp-1.1_routed.png $(PICTURES)/kotare_cmp-1.1_eco.png

eco-doc-images: doc/images/kotare_cmp-1.1_routed.png doc/images/kotare_cmp-1.1_eco.png

# ----------------------------------------------------------------------------
# Testbench of the change
# ----------------------------------------------------------------------------

# Every run of the sign-off list, which holds 12 runs at most, the 1.0 run
# that the stall test displaced there, and the counter wrap, which sets a
# counter near 2^32 by its RTL name and so runs on the RTL alone.
ECO_BENCH_DIR   := $(CHECKS_DIR)/bench-1.1
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_BENCH_RUNS   = $(call bench_runs,$(ECO_DESIGN)) +test=mixed,+seed=11 +test=stalls_wrap,+seed=15

bench-1.1: $(SIM_CELLS) $(ECO_SRC)/applied
	$(call run_bench,$(ECO_BENCH_DIR),$(ECO_FILES) $(ECO_BENCH_FILES),$(ECO_BENCH_RUNS),BENCH_RTL)

# Each faulty copy of the 1.1 RTL must fail the stall test with the message
# that its fault gives, and the 1.0 RTL must fail the 1.1 testbench.
ECO_BENCH_DEMO     := $(CHECKS_DIR)/bench-1.1-demo
ECO_BENCH_DEMO_RUN := +test=stalls +seed=14 +period_ns=1.0
ECO_BENCH_FAULTS   := stall_no_core_reset stall_counts_taken stall_lanes_swapped

ECO_FAULT_SAYS_stall_no_core_reset := hrdata unknown at 11c
ECO_FAULT_SAYS_stall_counts_taken  := LANE0_STALLS beside a slow lane
ECO_FAULT_SAYS_stall_lanes_swapped := LANE2_STALLS beside a slow lane
ECO_FAULT_SAYS_release-1.0         := ID (000) reads 4b430001, expected 4b430002

# $(call bench_fault,NAME,RTL,PATCH)
define bench_fault
	@mkdir -p $(ECO_BENCH_DEMO)/$(1)
	@cp -r tests $(ECO_BENCH_DEMO)/$(1)/tests
	@cp -r $(2) $(ECO_BENCH_DEMO)/$(1)/rtl
	$(if $(3),@patch -d $(ECO_BENCH_DEMO)/$(1) -p1 -s < $(3))
	@$(call sim_rtl,$(ECO_BENCH_DEMO)/$(1),kotare_cmp_tb,,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(subst $(ECO_SRC)/rtl/,$(ECO_BENCH_DEMO)/$(1)/rtl/,$(ECO_FILES)) $(ECO_BENCH_FILES), \
	    $(ECO_BENCH_DEMO)/$(1)/stalls.log,$(ECO_BENCH_DEMO_RUN)) || true
	@if [ "$$(grep -v '^\s*$$' $(ECO_BENCH_DEMO)/$(1)/stalls.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench-1.1-demo: $(1) passed the stall test"; exit 1; fi
	@grep -m 1 -F -- '$(ECO_FAULT_SAYS_$(1))' $(ECO_BENCH_DEMO)/$(1)/stalls.log \
	    || { tail -n 5 $(ECO_BENCH_DEMO)/$(1)/stalls.log; echo "bench-1.1-demo: $(1) failed otherwise"; exit 1; }

endef

bench-1.1-demo: $(SIM_CELLS) $(ECO_SRC)/applied $(foreach fault,$(ECO_BENCH_FAULTS),tests/cases/$(fault).patch)
	@rm -rf $(ECO_BENCH_DEMO)
	$(foreach fault,$(ECO_BENCH_FAULTS),$(call bench_fault,$(fault),$(ECO_SRC)/rtl,tests/cases/$(fault).patch))
	$(call bench_fault,release-1.0,rtl,)
	@echo "bench-1.1-demo: every faulty design failed the stall test, as it must"

# ----------------------------------------------------------------------------
# Sign-off and checks of the changed top
# ----------------------------------------------------------------------------

eco-layout: $(ECO_FINAL)/kotare_cmp.gds

eco-final: eco-layout $(ECO_VIEWS)

eco-signoff-timing: $(ECO_FINAL)/kotare_cmp.def $(ECO_FINAL)/kotare_cmp.gds
	$(SIGNOFF) run signoff/kotare_cmp-1.1.toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks,frozen \
	    --out build/signoff-1.1-timing

eco-signoff: $(ECO_FINAL)/kotare_cmp.def $(ECO_FINAL)/kotare_cmp.gds
	$(SIGNOFF) run signoff/kotare_cmp-1.1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The ECO's own targets, from its stage report and the whole sign-off runs
# of 1.0 and 1.1. The cell ceiling is 1.5 times the plan's revised estimate
# (Release 1.1 Change and ECO Plan, section 6).
ECO_CELLS_CEILING   := 1616
ECO_GLOBAL_SETUP_PS := 20
ECO_BELOW_BASE_PS   := 10
ECO_THROUGHPUT      := 8000
ECO_CHECK_DIR       := $(CHECKS_DIR)/eco

check_eco = python3 scripts/check_eco.py --eco-report $(1) --signoff $(2) \
            --base-signoff build/signoff/kotare_cmp/report.json --cells-ceiling $(ECO_CELLS_CEILING) \
            --global-setup-ps $(ECO_GLOBAL_SETUP_PS) --below-base-ps $(ECO_BELOW_BASE_PS) \
            --throughput $(ECO_THROUGHPUT) --report $(3)

check-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	@$(call check_eco,$(ECO_FINAL)/reports/functional_eco.rpt,build/signoff/kotare_cmp-1.1/report.json, \
	    $(ECO_CHECK_DIR)/kotare_cmp-1.1.rpt)

# One copy of the stage report misses the global-route target, and one copy
# of the sign-off report has a moved cell and a failed DRC.
check-eco-demo:
	@rm -rf $(DEMO_DIR)/eco
	@mkdir -p $(DEMO_DIR)/eco
	@sed 's/^\(setup_wns_ss_ps *[^ ]* *[^ ]*\) *[^ ]*/\1         12.0/' $(ECO_FINAL)/reports/functional_eco.rpt \
	    > $(DEMO_DIR)/eco/functional_eco.rpt
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["cells_moved"] = 3; \
	    r["checks"]["drc"]["status"] = "fail"; json.dump(r, open(sys.argv[2], "w"))' \
	    build/signoff/kotare_cmp-1.1/report.json $(DEMO_DIR)/eco/report.json
	@$(call expect_failure,$(DEMO_DIR)/eco/check.log, \
	    $(call check_eco,$(DEMO_DIR)/eco/functional_eco.rpt,$(DEMO_DIR)/eco/report.json,$(DEMO_DIR)/eco/check.rpt))
	@$(call expect_message,$(DEMO_DIR)/eco/check.log,global route setup, SS is 12.0 ps)
	@$(call expect_message,$(DEMO_DIR)/eco/check.log,cells_moved is 3)
	@$(call expect_message,$(DEMO_DIR)/eco/check.log,drc check is fail)
	@echo "check-eco-demo: failed on the missed global route, the moved cell and the DRC, as it must"

# The project's checks run again on the changed top, with its own folders.
ECO_CHECKS_DIR := build/checks-1.1
ECO_CHECK_VARIABLES := CHECKS_DIR=$(ECO_CHECKS_DIR) LEVEL_DIR_top=$(ECO_BUILD) \
                       TOP_SCAN_NETLIST=$(ECO_FINAL)/kotare_cmp.v XPROP_TOP_FILES="$(ECO_FILES)" \
                       TOP_FINAL_VIEWS="$(ECO_VIEWS)" SIGNOFF_RUNS_kotare_cmp="build/signoff/kotare_cmp-1.1"
ECO_CHECKS := check-scan-top check-xprop check-flat check-model-top check-rc-top check-correlation-top \
              check-clock-top

eco-checks: eco-final
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARIABLES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed"

.PHONY: check-eco check-eco-demo bench-1.1 bench-1.1-demo eco-sources eco-layout eco-final eco-signoff-timing eco-signoff eco-checks eco-pictures eco-doc-images

PHYSICAL_TARGETS += eco-final

# ----------------------------------------------------------------------------
# Equivalence of the changed top
# ----------------------------------------------------------------------------

# The ECO netlist against the 1.1 RTL, and once the 1.0 netlist against the
# same RTL, which must show a difference.
EQ_TOP_DIR := build/eq/kotare_cmp-1.1

$(EQ_TOP_DIR)/files.txt: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_FILES) > $@

eq-1.1: $(TECH) $(EQ_TOP_DIR)/files.txt $(ECO_FINAL)/kotare_cmp.v
	$(EQ_TOP_RUN) $(ECO_FINAL)/kotare_cmp.v $(ECO_SYNTH)/stages $(EQ_TOP_DIR)/files.txt $(EQ_TOP_DIR)/eco

eq-1.1-demo: $(TECH) $(EQ_TOP_DIR)/files.txt $(TOP_FINAL)/kotare_cmp.v
	@status=0; $(EQ_TOP_RUN) $(TOP_FINAL)/kotare_cmp.v $(ECO_SYNTH)/stages $(EQ_TOP_DIR)/files.txt \
	    $(EQ_TOP_DIR)/release-1.0 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eq-1.1-demo: ended with $$status, not with a difference"; exit 1; fi
	@echo "eq-1.1-demo: the 1.0 netlist differs from the 1.1 RTL, as it must"

.PHONY: eq-1.1 eq-1.1-demo

# ----------------------------------------------------------------------------
# Hand-off of release 1.1
# ----------------------------------------------------------------------------

# The changed top's views go beside 1.0's. Its constraints are 1.0's, so
# the same script writes them from the changed top's database.
ECO_HANDOFF := $(HANDOFF)/kotare_cmp-1.1

handoff-kotare_cmp-1.1: eco-final
	@rm -rf $(ECO_HANDOFF)
	@mkdir -p $(ECO_HANDOFF)/logs
	cp $(addprefix $(ECO_FINAL)/,kotare_cmp.gds kotare_cmp.v kotare_cmp.spef) $(ECO_VIEWS) $(ECO_HANDOFF)/
	@$(foreach mode,func shift,echo "handoff: kotare_cmp-1.1 $(mode) constraints"; \
	    DESIGN=kotare_cmp SDC=constraints/kotare_cmp.func.sdc MODE=$(mode) VIEW_DIR=$(ECO_FINAL) \
	    HANDOFF_SDC=$(ECO_HANDOFF)/kotare_cmp.$(mode).sdc \
	    $(PNR) flow/handoff_sdc.tcl > $(ECO_HANDOFF)/logs/sdc_$(mode).log 2>&1 \
	    || { tail -n 20 $(ECO_HANDOFF)/logs/sdc_$(mode).log; exit 1; };)
	@ls $(ECO_HANDOFF)

handoff: handoff-kotare_cmp-1.1

.PHONY: handoff-kotare_cmp-1.1
