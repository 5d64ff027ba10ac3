# ============================================================================
# Makefile
# Kotare-CMP build from RTL to sign-off
# ============================================================================

.DEFAULT_GOAL := all
SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds one hash of a stage's input files and settings, and is
# rewritten only when that hash changes. Stages depend on their stamp, so they
# rerun when an input's content changes and never for its date alone. Each
# make writes through a temporary of its own, so that CI's makes side by
# side never take one another's.
define write_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_FILES := $(call design_files,designs/cmp_lane.json)
TOP_FILES  := $(call design_files,design.json)
ifeq ($(LANE_FILES),)
$(error designs/cmp_lane.json gives no files)
endif
ifeq ($(TOP_FILES),)
$(error design.json gives no files)
endif

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

TECH_DIR    := build/tech
TECH        := $(TECH_DIR)/tech.tcl
TECH_INPUTS := flow/tech/make_tech.tcl flow/tech/layer_rc.csv \
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/*) $(wildcard $(PLATFORM_DIR)/lef/*) \
               $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules

$(TECH_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(TECH_INPUTS),$(PLATFORM_DIR))

$(TECH): $(TECH_DIR)/inputs.sha
	PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/tech/make_tech.tcl $(TECH_DIR)
	touch $@

# Files that every later stage reads from the set-up; the set-up's own stamp
# stands for the Liberty copies.
TECH_FILES = $(TECH) $(TECH_DIR)/inputs.sha $(TECH_DIR)/dont_use.txt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

LANE_SYNTH    := build/cmp_lane/synth
TOP_SYNTH     := build/kotare_cmp/synth
LANE_NETLIST  := $(LANE_SYNTH)/cmp_lane.v
TOP_NETLIST   := $(TOP_SYNTH)/kotare_cmp.v

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------

# The physical stages may name the lane's slow timing view for the top's
# synthesis (LANE_LIB_FILE), the lane netlist after global placement for the
# equivalence check, the layouts for the early sign-off runs, and their own
# results for a full build.
LANE_LIB_FILE    ?=
LANE_EQ_NETLIST  ?= $(LANE_NETLIST)
LANE_EARLY_INPUT ?= $(LANE_NETLIST)
TOP_EARLY_INPUT  ?= $(TOP_NETLIST)
PHYSICAL_TARGETS ?=

-include flow/physical.mk
-include flow/checks.mk
-include flow/scan_tests.mk
-include flow/signoff_checks.mk
-include flow/rc_study.mk
-include flow/integration.mk
-include flow/functional_eco.mk
-include flow/respin.mk
-include flow/release_1_2.mk
-include flow/spares.mk
-include flow/release_1_3.mk
-include flow/release_1_4.mk
-include flow/release_1_4_bench.mk
-include flow/release_1_4_checks.mk
-include flow/release_2_0.mk
-include flow/release_2_0_bench.mk
-include flow/release_2_0_checks.mk

# ----------------------------------------------------------------------------
# Synthesis runs
# ----------------------------------------------------------------------------

$(LANE_SYNTH)/inputs.sha: FORCE $(TECH)
	$(call write_stamp,$(LANE_FILES) constraints/cmp_lane.func.sdc $(SYNTH_INPUTS) \
	    $(TECH_FILES) $(TECH_DIR)/rc_cmp_lane.tcl,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(LANE_NETLIST): $(LANE_SYNTH)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	printf '%s\n' $(LANE_FILES) > $(@D)/files.txt
	$(SYNTH_RUN) cmp_lane $(@D)/files.txt $(@D) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.rpt

# The top takes cmp_lane as a black box, or from its timing view once
# LANE_LIB_FILE names one.
$(TOP_SYNTH)/inputs.sha: FORCE $(TECH) $(LANE_LIB_FILE)
	$(call write_stamp,$(TOP_FILES) constraints/kotare_cmp.func.sdc $(SYNTH_INPUTS) \
	    $(TECH_FILES) $(TECH_DIR)/rc_kotare_cmp.tcl $(LANE_LIB_FILE),$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	printf '%s\n' $(TOP_FILES) > $(@D)/files.txt
	LANE_LIB=$(LANE_LIB_FILE) $(SYNTH_RUN) kotare_cmp $(@D)/files.txt $(@D) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.rpt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQ_LANE := build/eq/cmp_lane

$(EQ_LANE)/inputs.sha: FORCE $(LANE_EQ_NETLIST)
	$(call write_stamp,$(LANE_FILES) $(LANE_EQ_NETLIST) $(EQ_INPUTS) $(TECH_FILES),$(EQ_BUDGET_S) $(EQ_RESET_CYCLES) $(SYNTH_VERSION) $(EQ_VERSION))

$(EQ_LANE)/pass: $(EQ_LANE)/inputs.sha
	rm -f $@
	$(EQ_LANE_RUN) $(LANE_EQ_NETLIST) $(LANE_SYNTH)/stages $(LANE_SYNTH)/files.txt $(EQ_LANE)
	touch $@

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

COUNTS := build/counts.rpt

# Counting takes a second, so it runs on every call.
$(COUNTS): $(LANE_NETLIST) $(TOP_NETLIST) FORCE
	python3 scripts/cell_counts.py --tech $(TECH_DIR)/tech.json \
	    --lane $(LANE_NETLIST) --top $(TOP_NETLIST) --out $@

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

build/signoff-early-cmp_lane/report.json: $(LANE_EARLY_INPUT) FORCE
	$(SIGNOFF) run signoff/cmp_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_EARLY_INPUT) --out $(@D)

build/signoff-early-kotare_cmp/report.json: $(TOP_EARLY_INPUT) FORCE
	$(SIGNOFF) run signoff/kotare_cmp.toml -j $(SIGNOFF_JOBS) --early $(TOP_EARLY_INPUT) --out $(@D)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all tech synth synth-lane synth-top eq-lane count early early-lane early-top signoff release FORCE

all: tech synth count $(PHYSICAL_TARGETS)

tech: $(TECH)

synth: synth-lane synth-top

synth-lane: $(LANE_NETLIST)

synth-top: $(TOP_NETLIST)

eq-lane: $(EQ_LANE)/pass

count: $(COUNTS)

early: early-lane early-top

early-lane: build/signoff-early-cmp_lane/report.json

early-top: build/signoff-early-kotare_cmp/report.json

# Release run: every level to GDS and its hand-off views, release 1.1's ECO
# on the 1.0 top, the 1.2 and 1.3 tops, release 1.4's ECO on the 1.3 top,
# and the 2.0 lane and top. The whole sign-offs of the two lanes and the six
# tops run one at a time for memory, the 2.0 lane ahead of its top, with the
# project's own checks on each layout. Every part runs, and the target fails
# if any did.
SIGNOFF_PARTS := lane-signoff top-signoff check-scan-lane check-scan-top check-xprop bench-lane check-formal \
                 signoff-checks eco-signoff check-eco check-eco-demo bench-1.1 eq-1.1 eco-checks \
                 r12-signoff bench-1.2 eq-1.2 eq-1.2-demo r12-checks \
                 r13-signoff eq-1.3 eq-1.3-demo check-lane-scan-views r13-checks \
                 r14-signoff eq-1.4 eq-1.4-demo bench-1.4 bench-1.4-demo bench-1.4-netlist bench-1.4-netlist-demo \
                 formal-1.4 formal-1.4-demo r14-checks \
                 r20-lane-signoff r20-top-signoff eq-2.0 eq-2.0-demo bench-2.0 bench-2.0-demo \
                 bench-2.0-netlist bench-2.0-netlist-demo formal-2.0 formal-2.0-demo r20-checks report-reset-race-2.0

signoff: all
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	    $(MAKE) --no-print-directory -k $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Release: the release run with sign-off's release bars, then the hand-off
# folders and the flow kit, built even when a part of the run failed.
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff flow-kit || status=1; \
	exit $$status

FORCE:
