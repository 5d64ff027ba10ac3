# ============================================================================
# signoff_checks.mk
# Target checks that sign-off does not measure
# ============================================================================

CHECKS_DIR ?= build/checks

# Each check CHECK has the targets CHECK-lane and CHECK-top, and CHECK runs
# both. A check reads the databases as they stand and never rebuilds them,
# so it fails where one is missing.
LEVEL_lane := cmp_lane
LEVEL_top  := kotare_cmp

# The routed lane's views, as the top reads them.
LANE_VIEWS_DIR ?= build/cmp_lane/final
LANE_VIEW_NAME ?= cmp_lane
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3

check_report = $(CHECKS_DIR)/$(1)/$(LEVEL_$(2)).rpt
check_env    = CHECK_LEVEL=$(LEVEL_$(2)) CHECK_REPORT=$(call check_report,$(1),$(2)) \
               CHECK_TECH=$(TECH) CHECK_LANE_LEF=$(LANE_VIEWS_DIR)/cmp_lane.lef

# Each level's folder can be set, so that the checks run on another layout
# of the level, as on the release 1.1 top.
LEVEL_DIR_lane ?= build/cmp_lane
LEVEL_DIR_top  ?= build/kotare_cmp

stage_db   = $(LEVEL_DIR_$(1))/$(2)
final_file = $(LEVEL_DIR_$(1))/final/$(LEVEL_$(1)).$(2)

# Functional constraints of each level, for a later release with its own
CHECK_SDC_lane ?= constraints/cmp_lane.func.sdc
CHECK_SDC_top  ?= constraints/kotare_cmp.func.sdc

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

MARGIN_PLACE_PS   := 60
MARGIN_CTS_PS     := 40
MARGIN_ROUTE_PS   := 20
RC_MIN_LENGTH_UM  := 50
RC_TOLERANCE_PCT  := 10
CORR_ENDPOINTS    := 1000
CORR_TOLERANCE_PS := 25

# The top balances its tree against the lanes' view latency. A view that is
# off by 10 ps takes a third of the 30 ps by which the mean insertion at a
# lane's registers may differ from the mean at the top's own, which is the
# setup uncertainty.
CLOCK_VIEW_TOLERANCE_PS := 10
CLOCK_LEVEL_SKEW_PS     := 30

# Clock gates are kept as the instance that the gate wrapper places.
CELLS_GATE_INSTANCE := u_icg

# Nets and endpoints listed in the reports
CHECK_LISTED := 10

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------

# Each stage's timing report is brought up to date with its database first.
MARGIN_TIMING_lane ?= build/cmp_lane/place/reports/timing.rpt
MARGIN_TIMING_top  ?= build/kotare_cmp/place/reports/timing.rpt

check-margins-lane: $(MARGIN_TIMING_lane)
check-margins-top: $(MARGIN_TIMING_top)

check-margins-%:
	@CHECK_LEVEL=$(LEVEL_$*) CHECK_REPORT=$(call check_report,margins,$*) MARGIN_DIR=$(LEVEL_DIR_$*) \
	    MARGIN_PLACE_PS=$(MARGIN_PLACE_PS) MARGIN_CTS_PS=$(MARGIN_CTS_PS) MARGIN_ROUTE_PS=$(MARGIN_ROUTE_PS) \
	    tclsh scripts/check_margins.tcl

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

VT_LANE_ONLY = VT_PARTITIONS= VT_LANE_NETLIST=
VT_TOP_BLOCK = VT_PARTITIONS=cmp_lane VT_LANE_NETLIST=$(call final_file,lane,v)

check-vt-%:
	@$(call check_env,vt,$*) VT_TECH=$(TECH) $(if $(filter top,$*),$(VT_TOP_BLOCK),$(VT_LANE_ONLY)) \
	    VT_NETLISTS="placed $(call stage_db,$*,place/8_placed.v) routed $(call final_file,$*,v)" \
	    tclsh scripts/check_vt.tcl

# ----------------------------------------------------------------------------
# Clock-tree cells, delay cells and the don't-use list
# ----------------------------------------------------------------------------

# A release with a shift repair stage names it in CELLS_SHIFT_STAGE, and one
# with spares gives their plan in CELLS_SPARE_PLAN.
CELLS_SHIFT_STAGE ?=
CELLS_SPARE_PLAN  ?=
cells_env = $(call check_env,cell-use,$(1)) CELLS_GATE_INSTANCE=$(CELLS_GATE_INSTANCE) \
            CELLS_SDC=$(CHECK_SDC_$(1)) \
            CELLS_SWAP_DEF=$(call stage_db,$(1),place/4_taps.def) \
            CELLS_PLACED_DEF=$(call stage_db,$(1),place/8_placed.def) \
            CELLS_REPAIR_DEFS="1_cts $(call stage_db,$(1),cts/1_cts.def) $(CELLS_SHIFT_STAGE) \
                               2_global $(call stage_db,$(1),route/2_global.def) \
                               1_eco $(call stage_db,$(1),eco/1_eco.def)" \
            CELLS_SPARE_PLAN=$(CELLS_SPARE_PLAN)

check-cells-%:
	@mkdir -p $(CHECKS_DIR)/cell-use
	@$(call cells_env,$*) CELLS_DEF=$(call final_file,$*,def) \
	    $(PNR) scripts/check_cells.tcl > $(CHECKS_DIR)/cell-use/$(LEVEL_$*).log 2>&1 \
	    || { tail -n 40 $(CHECKS_DIR)/cell-use/$(LEVEL_$*).log; exit 1; }
	@sed -n '3,$$p' $(call check_report,cell-use,$*)

# ----------------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------------

util_env = $(call check_env,utilization,$(1)) UTIL_SETTINGS=flow/config

check-utilization-%:
	@mkdir -p $(CHECKS_DIR)/utilization
	@$(call util_env,$*) \
	    UTIL_DEFS="placed $(call stage_db,$*,place/8_placed.def) routed $(call final_file,$*,def)" \
	    $(PNR) scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization/$(LEVEL_$*).log 2>&1 \
	    || { tail -n 40 $(CHECKS_DIR)/utilization/$(LEVEL_$*).log; exit 1; }
	@sed -n '3,$$p' $(call check_report,utilization,$*)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# OpenRCX extraction of each routed level, with the kit's rules, as sign-off
# extracts it. The stamp hashes the DEF, so a new layout is extracted again.
RC_DIR      := $(CHECKS_DIR)/rc
LAYER_TABLE := flow/tech/layer_rc.csv

RC_DEF_cmp_lane   = $(call final_file,lane,def)
RC_DEF_kotare_cmp = $(call final_file,top,def)

$(RC_DIR)/%.sha: FORCE
	$(call write_stamp,$(RC_DEF_$*) scripts/extract_rcx.tcl $(LAYER_TABLE) $(TECH),)

$(RC_DIR)/%.spef: $(RC_DIR)/%.sha
	@echo "extract: $*"
	@RCX_DESIGN=$* RCX_DEF=$(RC_DEF_$*) RCX_TABLE=$(LAYER_TABLE) RCX_SPEF=$@ \
	    RCX_LANE_LEF=$(LANE_VIEWS_DIR)/cmp_lane.lef \
	    $(OPENROAD) scripts/extract_rcx.tcl > $(RC_DIR)/extract_$*.log 2>&1 \
	    || { tail -n 20 $(RC_DIR)/extract_$*.log; rm -f $@; exit 1; }

.SECONDARY: $(RC_DIR)/cmp_lane.sha $(RC_DIR)/kotare_cmp.sha $(RC_DIR)/cmp_lane.spef $(RC_DIR)/kotare_cmp.spef

extract-lane: $(RC_DIR)/cmp_lane.spef
extract-top: $(RC_DIR)/kotare_cmp.spef

# ----------------------------------------------------------------------------
# Layer RC fit
# ----------------------------------------------------------------------------

# The table is fitted on the wire that the estimate of the global routes
# prices on each layer, which is what it is applied to: the global-route
# database is estimated once a signal layer, with unit values on that layer
# alone, and each net's totals are fitted to its extracted ones. The detailed
# routes have other layers, more vias and other pin stubs, so a fit on them
# leaves the estimate biased.
#
# The lane fits the layers that it routes, M2 to M5, and the top then fits
# M6 and M7 with those held. Each fit takes the nets of 10 um or more,
# because the lane has only about 240 nets over 50 um, too few to settle M2,
# and the short nets carry most of the path delay. The fit is written over
# the flow's own table, so it changes the technology set-up and every stage
# after it.
FIT_TABLE         ?= $(LAYER_TABLE)
FIT_MIN_LENGTH_UM := 10
FIT_LAYERS_top    := M6 M7
ESTIMATE_DIR      := $(RC_DIR)/estimate

# $(call layer_estimates,LEVEL,TABLE) splits the level's global-route
# estimate by layer, with the cuts and other layers from TABLE.
layer_estimates = LAYER_LEVEL=$(LEVEL_$(1)) LAYER_DB=$(call stage_db,$(1),route/2_global.odb) \
                  LAYER_SDC=$(CHECK_SDC_$(1)) LAYER_PARTITION_LIB=$(call partition_lib,$(1),SS) \
                  LAYER_TABLE=$(2) LAYER_OUT=$(ESTIMATE_DIR)/$(LEVEL_$(1)) \
                  $(PNR) scripts/estimate_layers.tcl > $(ESTIMATE_DIR)/$(LEVEL_$(1)).log 2>&1 \
                  || { tail -n 20 $(ESTIMATE_DIR)/$(LEVEL_$(1)).log; exit 1; }

fit_layers = python3 scripts/fit_layer_rc.py --design $(LEVEL_$(1)) --estimates $(ESTIMATE_DIR)/$(LEVEL_$(1)) \
             --spef $(RC_DIR)/$(LEVEL_$(1)).spef --table $(2) \
             --min-length $(FIT_MIN_LENGTH_UM) $(if $(FIT_LAYERS_$(1)),--layers $(FIT_LAYERS_$(1))) \
             --out $(FIT_TABLE) --report $(RC_DIR)/fit_$(LEVEL_$(1)).rpt

fit-layer-rc: $(RC_DIR)/cmp_lane.spef $(RC_DIR)/kotare_cmp.spef
	@rm -rf $(ESTIMATE_DIR)
	@mkdir -p $(ESTIMATE_DIR)
	@$(call layer_estimates,lane,$(LAYER_TABLE))
	$(call fit_layers,lane,$(LAYER_TABLE))
	@$(call layer_estimates,top,$(FIT_TABLE))
	$(call fit_layers,top,$(FIT_TABLE))

# ----------------------------------------------------------------------------
# Wire delay against extraction
# ----------------------------------------------------------------------------

# The estimate is the one that the global route stage times: the stage
# database, its global routes and the set-up's layer table.
RC_TABLE_cmp_lane   ?= $(TECH_DIR)/rc_cmp_lane.tcl
RC_TABLE_kotare_cmp ?= $(TECH_DIR)/rc_kotare_cmp.tcl
partition_lib = $(if $(filter top,$(1)),$(LANE_VIEWS_DIR)/$(LANE_VIEW_NAME)_$(2).lib)

# $(call net_delays,LEVEL,VARIABLES,OUT) writes the delays of one session.
net_delays = DELAY_LEVEL=$(LEVEL_$(1)) DELAY_SDC=$(CHECK_SDC_$(1)) \
             DELAY_PARTITION_LIB=$(call partition_lib,$(1),SS) $(2) DELAY_OUT=$(strip $(3)) \
             $(PNR) scripts/net_delays.tcl > $(patsubst %.tsv,%.log,$(strip $(3))) 2>&1 \
             || { tail -n 20 $(patsubst %.tsv,%.log,$(strip $(3))); exit 1; }

rc_env = $(call check_env,rc,$(1)) RC_MIN_LENGTH_UM=$(RC_MIN_LENGTH_UM) RC_TOLERANCE_PCT=$(RC_TOLERANCE_PCT) \
         RC_LISTED=$(CHECK_LISTED)

check-rc-lane check-clock-lane: $(RC_DIR)/cmp_lane.spef
check-rc-top check-clock-top: $(RC_DIR)/kotare_cmp.spef

check-rc-%:
	@$(call net_delays,$*,DELAY_DB=$(call final_file,$*,odb) DELAY_SPEF=$(RC_DIR)/$(LEVEL_$*).spef, \
	    $(RC_DIR)/$(LEVEL_$*)_extracted.tsv)
	@$(call net_delays,$*,DELAY_DB=$(call stage_db,$*,route/2_global.odb) DELAY_RC=$(RC_TABLE_$(LEVEL_$*)), \
	    $(RC_DIR)/$(LEVEL_$*)_estimated.tsv)
	@$(call rc_env,$*) RC_ESTIMATED=$(RC_DIR)/$(LEVEL_$*)_estimated.tsv \
	    RC_EXTRACTED=$(RC_DIR)/$(LEVEL_$*)_extracted.tsv tclsh scripts/check_rc.tcl

# ----------------------------------------------------------------------------
# Slack after global routing against sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run is looked for first, then the timing run, and the
# check takes the first of them that signed off the DEF in the build.
CORR_DIR := $(CHECKS_DIR)/correlation
SIGNOFF_RUNS_cmp_lane   ?= build/signoff/cmp_lane build/signoff-lane-timing
SIGNOFF_RUNS_kotare_cmp ?= build/signoff/kotare_cmp build/signoff-top-timing

endpoint_slacks = SLACK_LEVEL=$(LEVEL_$(1)) SLACK_SDC=$(CHECK_SDC_$(1)) \
                  SLACK_DB=$(call stage_db,$(1),route/2_global.odb) SLACK_RC=$(RC_TABLE_$(LEVEL_$(1))) \
                  SLACK_PARTITION_LIB=$(call partition_lib,$(1),SS) SLACK_OUT=$(2) \
                  $(PNR) scripts/endpoint_slacks.tcl > $(2:.tsv=.log) 2>&1 \
                  || { tail -n 20 $(2:.tsv=.log); exit 1; }

correlation_env = $(call check_env,correlation,$(1)) CORR_ENDPOINTS=$(CORR_ENDPOINTS) \
                  CORR_TOLERANCE_PS=$(CORR_TOLERANCE_PS) CORR_LISTED=$(CHECK_LISTED) \
                  CORR_SIGNOFF_DIRS="$(SIGNOFF_RUNS_$(LEVEL_$(1)))" CORR_DEF=$(call final_file,$(1),def) \
                  CORR_DEF_SHA256=$$(sha256sum $(call final_file,$(1),def) | cut -d ' ' -f 1)

check-correlation-%:
	@mkdir -p $(CORR_DIR)
	@$(call endpoint_slacks,$*,$(CORR_DIR)/$(LEVEL_$*)_global.tsv)
	@$(call correlation_env,$*) CORR_GLOBAL=$(CORR_DIR)/$(LEVEL_$*)_global.tsv tclsh scripts/check_correlation.tcl

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

CLOCK_DIR     := $(CHECKS_DIR)/clock
CLOCK_CORNERS := SS FF

# $(call clock_arrivals,LEVEL,CORNER,DIR) writes the arrivals of one corner.
clock_arrivals = ARRIVAL_LEVEL=$(LEVEL_$(1)) ARRIVAL_CORNER=$(2) ARRIVAL_DB=$(call final_file,$(1),odb) \
                 ARRIVAL_SPEF=$(RC_DIR)/$(LEVEL_$(1)).spef ARRIVAL_SDC=$(CHECK_SDC_$(1)) \
                 ARRIVAL_PARTITION=cmp_lane ARRIVAL_PARTITION_LIB=$(call partition_lib,$(1),$(2)) \
                 ARRIVAL_OUT=$(3)/$(LEVEL_$(1))_$(2).tsv \
                 $(PNR) scripts/clock_arrivals.tcl > $(3)/$(LEVEL_$(1))_$(2).log 2>&1 \
                 || { tail -n 20 $(3)/$(LEVEL_$(1))_$(2).log; exit 1; }

# $(call clock_env,LEVEL,DIR) names the arrivals in DIR.
clock_env = $(call check_env,clock,$(1)) CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_LANE_PIN=clk \
            CLOCK_VIEW_TOLERANCE_PS=$(CLOCK_VIEW_TOLERANCE_PS) CLOCK_LEVEL_SKEW_PS=$(CLOCK_LEVEL_SKEW_PS) \
            $(foreach corner,$(CLOCK_CORNERS),CLOCK_ARRIVALS_$(corner)=$(2)/$(LEVEL_$(1))_$(corner).tsv)

clock_views = $(foreach corner,$(CLOCK_CORNERS),$(corner) $(LANE_VIEWS_DIR)/$(LANE_VIEW_NAME)_$(corner).lib)

# The top also reads the routed lane's own arrivals, so it times the lane as
# well.
lane_arrivals = $(foreach corner,$(CLOCK_CORNERS),CLOCK_LANE_ARRIVALS_$(corner)=$(1)/cmp_lane_$(corner).tsv)

check-clock-top: $(RC_DIR)/cmp_lane.spef

check-clock-%:
	@mkdir -p $(CLOCK_DIR)
	@$(foreach corner,$(CLOCK_CORNERS),$(call clock_arrivals,$*,$(corner),$(CLOCK_DIR));)
	@$(if $(filter top,$*),$(foreach corner,$(CLOCK_CORNERS),$(call clock_arrivals,lane,$(corner),$(CLOCK_DIR));))
	@$(call clock_env,$*,$(CLOCK_DIR)) $(call lane_arrivals,$(CLOCK_DIR)) CLOCK_VIEWS="$(clock_views)" \
	    tclsh scripts/check_clock.tcl

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# Each mode and corner is timed in a session of its own, with each level's
# final netlist and its own extraction, the lane's under every lane
# instance. The sessions hold plain timer commands, so they also run in
# OpenSTA with FLAT_RUN='sta -no_splash -exit'.
FLAT_DIR   := $(CHECKS_DIR)/flat
FLAT_RUN   ?= $(PNR)
FLAT_MODES := func shift

# $(call flat_session,PREFIX,TOP,NETLISTS,SPEFS,MODE,CORNER,SDC) writes
# PREFIX_MODE_CORNER.tsv. A path of - in SPEFS stands for the top.
flat_out     = $(strip $(1))_$(strip $(2))_$(strip $(3))
flat_session = FLAT_TOP=$(strip $(2)) FLAT_NETLISTS="$(strip $(3))" FLAT_SPEFS="$(strip $(4))" \
               FLAT_MODE=$(strip $(5)) FLAT_CORNER=$(strip $(6)) FLAT_SDC=$(strip $(7)) \
               FLAT_OUT=$(call flat_out,$(1),$(5),$(6)).tsv \
               $(FLAT_RUN) scripts/flat_timing.tcl > $(call flat_out,$(1),$(5),$(6)).log 2>&1 \
               || { tail -n 20 $(call flat_out,$(1),$(5),$(6)).log; exit 1; }

flat_results = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CLOCK_CORNERS),$(1)_$(mode)_$(corner).tsv))

FLAT_TOP_NETLISTS := $(call final_file,top,v) $(call final_file,lane,v)
FLAT_TOP_SDC_func  ?= constraints/kotare_cmp.func.sdc
FLAT_TOP_SDC_shift ?= constraints/kotare_cmp.shift.sdc
FLAT_TOP_SPEFS     = - $(RC_DIR)/kotare_cmp.spef $(foreach lane,$(LANE_INSTANCES),$(lane) $(RC_DIR)/cmp_lane.spef)

check-flat: $(RC_DIR)/kotare_cmp.spef $(RC_DIR)/cmp_lane.spef
	@mkdir -p $(FLAT_DIR)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CLOCK_CORNERS), \
	    $(call flat_session,$(FLAT_DIR)/kotare_cmp,kotare_cmp,$(FLAT_TOP_NETLISTS),$(FLAT_TOP_SPEFS),$(mode),$(corner), \
	        $(FLAT_TOP_SDC_$(mode)));))
	@$(call check_env,flat,top) FLAT_RESULTS="$(call flat_results,$(FLAT_DIR)/kotare_cmp)" tclsh scripts/check_flat.tcl

# The lane in a one-instance shell goes through read_spef -path as the lanes
# of the top do, so the method is tried before the top is routed.
FLAT_SHELL          := $(FLAT_DIR)/cmp_lane_shell.v
FLAT_LANE_SDC_func  ?= constraints/cmp_lane.func.sdc
FLAT_LANE_SDC_shift ?= constraints/cmp_lane.shift.sdc

check-flat-lane: $(RC_DIR)/cmp_lane.spef
	@mkdir -p $(FLAT_DIR)
	@tclsh scripts/partition_shell.tcl $(call final_file,lane,v) cmp_lane u_lane0 $(FLAT_SHELL)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CLOCK_CORNERS), \
	    FLAT_BARE_PORTS=1 $(call flat_session,$(FLAT_DIR)/cmp_lane_shell,cmp_lane_shell, \
	        $(call final_file,lane,v) $(FLAT_SHELL),u_lane0 $(RC_DIR)/cmp_lane.spef,$(mode),$(corner), \
	        $(FLAT_LANE_SDC_$(mode)));))
	@$(call check_env,flat,lane) FLAT_RESULTS="$(call flat_results,$(FLAT_DIR)/cmp_lane_shell)" tclsh scripts/check_flat.tcl

# ----------------------------------------------------------------------------
# Timing models against flat timing
# ----------------------------------------------------------------------------

# A level's timing model, in a one-instance shell, and its flat netlist are
# timed at each corner with the same functional constraints, whose port
# budgets are set to zero. Every port's setup and hold slack must then agree
# within the tolerance. The flat block reads the extraction that the model
# was written from, so only the model itself is judged.
#
# The block is closed with 30 ps of setup and 8 ps of hold uncertainty. A
# model error of 5 ps stays inside the hold uncertainty, so an optimistic
# model cannot take all of the hold margin at a port, and it is a sixth of
# the setup uncertainty. A pessimistic error misleads the chip's budgets as
# well, so the tolerance holds both ways.
MODEL_DIR          := $(CHECKS_DIR)/model
MODEL_CORNERS      := SS TT FF
MODEL_TOLERANCE_PS := 5

MODEL_NETLISTS_lane := $(call final_file,lane,v)
MODEL_NETLISTS_top  := $(call final_file,top,v) $(call final_file,lane,v)
MODEL_SPEFS_lane     = - $(call final_file,lane,spef)
MODEL_SPEFS_top      = - $(call final_file,top,spef) \
                       $(foreach lane,$(LANE_INSTANCES),$(lane) $(call final_file,lane,spef))

# $(call port_session,LEVEL,OUT,TOP,NETLISTS,CORNER,VARIABLES) writes OUT.tsv.
port_session = PORT_TOP=$(strip $(3)) PORT_NETLISTS="$(strip $(4))" PORT_CORNER=$(strip $(5)) \
               PORT_SDC=$(CHECK_SDC_$(1)) PORT_OUT=$(strip $(2)).tsv $(6) \
               $(PNR) scripts/port_timing.tcl > $(strip $(2)).log 2>&1 \
               || { tail -n 20 $(strip $(2)).log; exit 1; }

# $(call model_sessions,LEVEL,DIR,LIB_DIR) times, at each corner, the flat
# block and a shell around the model from LIB_DIR.
model_shell    = $(2)/$(LEVEL_$(1))_shell.v
model_results  = $(foreach corner,$(MODEL_CORNERS),$(corner) $(2)/model_$(corner).tsv $(2)/flat_$(corner).tsv)
model_env      = $(call check_env,model,$(1)) MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) MODEL_LISTED=$(CHECK_LISTED)
model_sessions = tclsh scripts/partition_shell.tcl $(call final_file,$(1),v) $(LEVEL_$(1)) u_block \
                     $(call model_shell,$(1),$(2)) > /dev/null; \
                 $(foreach corner,$(MODEL_CORNERS), \
                     $(call port_session,$(1),$(2)/flat_$(corner),$(LEVEL_$(1)),$(MODEL_NETLISTS_$(1)),$(corner), \
                         PORT_SPEFS="$(MODEL_SPEFS_$(1))"); \
                     $(call port_session,$(1),$(2)/model_$(corner),$(LEVEL_$(1))_shell, \
                         $(call model_shell,$(1),$(2)),$(corner),PORT_MODEL=$(3)/$(LEVEL_$(1))_$(corner).lib);)

MODEL_VIEWS_lane ?= $(LANE_FINAL_VIEWS)

check-model-lane: $(MODEL_VIEWS_lane)
check-model-top: $(TOP_FINAL_VIEWS)

check-model-%:
	@rm -rf $(MODEL_DIR)/$(LEVEL_$*)
	@mkdir -p $(MODEL_DIR)/$(LEVEL_$*)
	@$(call model_sessions,$*,$(MODEL_DIR)/$(LEVEL_$*),$(LEVEL_DIR_$*)/final)
	@$(call model_env,$*) MODEL_RESULTS="$(call model_results,$*,$(MODEL_DIR)/$(LEVEL_$*))" \
	    tclsh scripts/check_model.tcl

check-model: check-model-lane check-model-top

# ----------------------------------------------------------------------------
# Failure demonstrations
# ----------------------------------------------------------------------------

# Every demonstration feeds its check a copy of real inputs with a fault
# put in, and fails itself unless the check fails with the message that
# the fault must give.
DEMO_DIR := $(CHECKS_DIR)/demo

# $(call expect_failure,LOG,COMMAND) insists that the check fails, and
# $(call expect_message,LOG,PATTERN) that its log holds the pattern.
expect_failure = if $(2) > $(1) 2>&1; then tail -n 20 $(1); echo "demo: the check passed a faulty input"; exit 1; fi
expect_message = grep -q -- '$(2)' $(1) || { tail -n 20 $(1); echo "demo: no '$(2)' in $(1)"; exit 1; }

# One stage report loses its figure and one gets a margin below target. The
# databases are stand-ins dated long before the reports.
MARGIN_DEMO := $(DEMO_DIR)/margins/cmp_lane

check-margins-demo:
	@rm -rf $(MARGIN_DEMO)
	@mkdir -p $(MARGIN_DEMO)/place/reports $(MARGIN_DEMO)/cts/reports $(MARGIN_DEMO)/route/reports
	@touch -d 2000-01-01 $(MARGIN_DEMO)/place/8_placed.sha $(MARGIN_DEMO)/cts/1_cts.sha
	@cp build/cmp_lane/place/reports/timing.rpt $(MARGIN_DEMO)/place/reports/
	@touch -d 2000-01-01 $(MARGIN_DEMO)/place/reports/timing.rpt
	@touch $(MARGIN_DEMO)/place/8_placed.sha
	@sed '/^setup_wns_ss_ps/d' build/cmp_lane/cts/reports/1_cts.rpt > $(MARGIN_DEMO)/cts/reports/1_cts.rpt
	@sed 's/^setup_wns_ss_ps .*/setup_wns_ss_ps        12.0/' build/cmp_lane/route/reports/2_global.rpt \
	    > $(MARGIN_DEMO)/route/reports/2_global.rpt
	@$(call expect_failure,$(MARGIN_DEMO)/check.log, \
	    CHECK_LEVEL=cmp_lane CHECK_REPORT=$(MARGIN_DEMO)/check.rpt MARGIN_DIR=$(MARGIN_DEMO) \
	    MARGIN_PLACE_PS=$(MARGIN_PLACE_PS) MARGIN_CTS_PS=$(MARGIN_CTS_PS) MARGIN_ROUTE_PS=$(MARGIN_ROUTE_PS) \
	    tclsh scripts/check_margins.tcl)
	@$(call expect_message,$(MARGIN_DEMO)/check.log,clock tree: .* has no figure setup_wns_ss_ps)
	@$(call expect_message,$(MARGIN_DEMO)/check.log,global route: setup margin 12.0 ps)
	@$(call expect_message,$(MARGIN_DEMO)/check.log,placement: .* is older than)
	@grep '^FAIL ' $(MARGIN_DEMO)/check.log
	@echo "check-margins-demo: failed on all three faulty reports, as it must"

# Every RVT cell of the routed lane turns SLVT.
check-vt-demo:
	@rm -rf $(DEMO_DIR)/vt
	@mkdir -p $(DEMO_DIR)/vt
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(call final_file,lane,v) > $(DEMO_DIR)/vt/cmp_lane.v
	@$(call expect_failure,$(DEMO_DIR)/vt/check.log, \
	    $(call check_env,vt,lane) CHECK_REPORT=$(DEMO_DIR)/vt/check.rpt VT_TECH=$(TECH) $(VT_LANE_ONLY) \
	    VT_NETLISTS="routed $(DEMO_DIR)/vt/cmp_lane.v" tclsh scripts/check_vt.tcl)
	@$(call expect_message,$(DEMO_DIR)/vt/check.log,routed: SLVT share)
	@grep '^FAIL ' $(DEMO_DIR)/vt/check.log
	@echo "check-vt-demo: failed on an SLVT netlist, as it must"

# The first clock buffer turns SLVT, a data buffer turns into a delay cell
# outside hold repair, and an inverter takes a don't-use master.
check-cells-demo:
	@rm -rf $(DEMO_DIR)/cells
	@mkdir -p $(DEMO_DIR)/cells
	@awk '!clock && /^ *- clkbuf_[^ ]* BUFx[0-9a-z]*_ASAP7_75t_R / { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL "); clock = 1 } \
	      !delay && /^ *- (fanout|rebuffer)[0-9]+ BUFx2_ASAP7_75t_[RL] / { sub(/BUFx2_ASAP7_75t_[RL] /, "HB1xp67_ASAP7_75t_R "); delay = 1 } \
	      !barred && /^ *- _[0-9]+_ INVx1_ASAP7_75t_[RL] / { sub(/INVx1_ASAP7_75t_[RL] /, "INVxp33_ASAP7_75t_R "); barred = 1 } \
	      { print }' $(call final_file,lane,def) > $(DEMO_DIR)/cells/cmp_lane.def
	@$(call expect_failure,$(DEMO_DIR)/cells/check.log, \
	    $(call cells_env,lane) CHECK_REPORT=$(DEMO_DIR)/cells/check.rpt CELLS_DEF=$(DEMO_DIR)/cells/cmp_lane.def \
	    $(PNR) scripts/check_cells.tcl)
	@$(call expect_message,$(DEMO_DIR)/cells/check.log,not on the clock cell list)
	@$(call expect_message,$(DEMO_DIR)/cells/check.log,delay cell from no hold repair stage)
	@$(call expect_message,$(DEMO_DIR)/cells/check.log,master INVxp33_ASAP7_75t_R)
	@grep '^FAIL ' $(DEMO_DIR)/cells/check.log
	@echo "check-cells-demo: failed on all three faulty cells, as it must"

# The upper half of the routed lane's rows is taken away, and lane 1 of the
# placed top moves 2.16 um east.
check-utilization-demo:
	@rm -rf $(DEMO_DIR)/utilization
	@mkdir -p $(DEMO_DIR)/utilization
	@awk '!(/^ROW / && $$5 > 47520)' $(call final_file,lane,def) > $(DEMO_DIR)/utilization/cmp_lane.def
	@awk '/^ *- u_lane1 cmp_lane / { match($$0, /\( [0-9]+ /); \
	        $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 2160) substr($$0, RSTART + RLENGTH - 1) } \
	    { print }' $(call stage_db,top,place/8_placed.def) > $(DEMO_DIR)/utilization/kotare_cmp.def
	@$(call expect_failure,$(DEMO_DIR)/utilization/lane.log, \
	    $(call util_env,lane) CHECK_REPORT=$(DEMO_DIR)/utilization/lane.rpt \
	    UTIL_DEFS="routed $(DEMO_DIR)/utilization/cmp_lane.def" $(PNR) scripts/check_utilization.tcl)
	@$(call expect_message,$(DEMO_DIR)/utilization/lane.log,routed utilization)
	@grep '^FAIL ' $(DEMO_DIR)/utilization/lane.log
	@$(call expect_failure,$(DEMO_DIR)/utilization/top.log, \
	    $(call util_env,top) CHECK_REPORT=$(DEMO_DIR)/utilization/top.rpt \
	    UTIL_DEFS="placed $(DEMO_DIR)/utilization/kotare_cmp.def" $(PNR) scripts/check_utilization.tcl)
	@$(call expect_message,$(DEMO_DIR)/utilization/top.log,channel between lanes 0 and 1 is 13.824)
	@grep '^FAIL ' $(DEMO_DIR)/utilization/top.log
	@echo "check-utilization-demo: failed on the shrunk core and the wide channel, as it must"

# The slow view of the lane gives a maximum clock latency 45 ps too high.
check-clock-demo: $(RC_DIR)/cmp_lane.spef
	@rm -rf $(DEMO_DIR)/clock
	@mkdir -p $(DEMO_DIR)/clock
	@$(foreach corner,$(CLOCK_CORNERS),$(call clock_arrivals,lane,$(corner),$(DEMO_DIR)/clock);)
	@sed '/timing_type : max_clock_tree_path/,/}/ s/values("[0-9.]*,/values("260.0,/' \
	    $(LANE_VIEWS_DIR)/cmp_lane_SS.lib > $(DEMO_DIR)/clock/cmp_lane_SS.lib
	@$(call expect_failure,$(DEMO_DIR)/clock/check.log, \
	    $(call clock_env,lane,$(DEMO_DIR)/clock) CHECK_REPORT=$(DEMO_DIR)/clock/check.rpt \
	    CLOCK_VIEWS="SS $(DEMO_DIR)/clock/cmp_lane_SS.lib FF $(LANE_VIEWS_DIR)/cmp_lane_FF.lib" \
	    tclsh scripts/check_clock.tcl)
	@$(call expect_message,$(DEMO_DIR)/clock/check.log,SS: routed max latency .* ps, view 260.0 ps)
	@grep '^FAIL ' $(DEMO_DIR)/clock/check.log
	@echo "check-clock-demo: failed on a wrong lane view, as it must"

# The extracted delays pass against themselves, and fail once the nets of
# 50 um or more are made 20% slower.
check-rc-demo: $(RC_DIR)/cmp_lane.spef
	@rm -rf $(DEMO_DIR)/rc
	@mkdir -p $(DEMO_DIR)/rc
	@$(call net_delays,lane,DELAY_DB=$(call final_file,lane,odb) DELAY_SPEF=$(RC_DIR)/cmp_lane.spef, \
	    $(DEMO_DIR)/rc/extracted.tsv)
	@$(call rc_env,lane) CHECK_REPORT=$(DEMO_DIR)/rc/same.rpt RC_ESTIMATED=$(DEMO_DIR)/rc/extracted.tsv \
	    RC_EXTRACTED=$(DEMO_DIR)/rc/extracted.tsv tclsh scripts/check_rc.tcl > $(DEMO_DIR)/rc/same.log 2>&1 \
	    || { tail -n 20 $(DEMO_DIR)/rc/same.log; echo "demo: the extraction failed against itself"; exit 1; }
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$2 != "" && $$2 + 0 >= $(RC_MIN_LENGTH_UM) { $$3 = $$3 * 1.2 } { print }' \
	    $(DEMO_DIR)/rc/extracted.tsv > $(DEMO_DIR)/rc/slower.tsv
	@$(call expect_failure,$(DEMO_DIR)/rc/check.log, \
	    $(call rc_env,lane) CHECK_REPORT=$(DEMO_DIR)/rc/check.rpt RC_ESTIMATED=$(DEMO_DIR)/rc/slower.tsv \
	    RC_EXTRACTED=$(DEMO_DIR)/rc/extracted.tsv tclsh scripts/check_rc.tcl)
	@$(call expect_message,$(DEMO_DIR)/rc/check.log,nets over $(RC_MIN_LENGTH_UM) um are outside)
	@grep '^FAIL ' $(DEMO_DIR)/rc/check.log
	@echo "check-rc-demo: passed the extraction against itself and failed on slower nets, as it must"

# The signed-off slacks pass as global-route slacks, and fail once the ten
# worst are made 40 ps worse. The first run names the sign-off run that the
# check takes.
check-correlation-demo:
	@rm -rf $(DEMO_DIR)/correlation
	@mkdir -p $(DEMO_DIR)/correlation
	@$(call correlation_env,lane) CORR_GLOBAL=/dev/null CHECK_REPORT=$(DEMO_DIR)/correlation/run.rpt \
	    tclsh scripts/check_correlation.tcl > $(DEMO_DIR)/correlation/run.log 2>&1 || true
	@run=$$(sed -n 's/^Note: signed-off run //p' $(DEMO_DIR)/correlation/run.rpt); \
	    [ -n "$$run" ] || { tail -n 5 $(DEMO_DIR)/correlation/run.log; echo "demo: no sign-off run found"; exit 1; }; \
	    awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "slack" && $$2 == "max" { print $$6, sprintf("%.3f", 1000 * $$5) }' \
	        $$run/timing/func/SS/sta.tsv | sort -t "$$(printf '\t')" -k 2 -g > $(DEMO_DIR)/correlation/signed.tsv
	@awk -F '\t' 'BEGIN { OFS = "\t" } NR <= 10 { $$2 = $$2 - 40 } { print }' \
	    $(DEMO_DIR)/correlation/signed.tsv > $(DEMO_DIR)/correlation/worse.tsv
	@$(call correlation_env,lane) CHECK_REPORT=$(DEMO_DIR)/correlation/same.rpt \
	    CORR_GLOBAL=$(DEMO_DIR)/correlation/signed.tsv tclsh scripts/check_correlation.tcl \
	    > $(DEMO_DIR)/correlation/same.log 2>&1 \
	    || { tail -n 20 $(DEMO_DIR)/correlation/same.log; echo "demo: the signed-off slack failed against itself"; exit 1; }
	@$(call expect_failure,$(DEMO_DIR)/correlation/check.log, \
	    $(call correlation_env,lane) CHECK_REPORT=$(DEMO_DIR)/correlation/check.rpt \
	    CORR_GLOBAL=$(DEMO_DIR)/correlation/worse.tsv tclsh scripts/check_correlation.tcl)
	@$(call expect_message,$(DEMO_DIR)/correlation/check.log,10 of 1000 endpoints differ)
	@grep '^FAIL ' $(DEMO_DIR)/correlation/check.log
	@echo "check-correlation-demo: passed the signed-off slack against itself and failed on ten worse, as it must"

# The lane shell is timed once with a 700 ps clock, and once with a SPEF
# that holds the first net of the lane's alone.
FLAT_DEMO := $(DEMO_DIR)/flat

check-flat-demo: $(RC_DIR)/cmp_lane.spef
	@rm -rf $(FLAT_DEMO)
	@mkdir -p $(FLAT_DEMO)
	@tclsh scripts/partition_shell.tcl $(call final_file,lane,v) cmp_lane u_lane0 $(FLAT_DEMO)/shell.v > /dev/null
	@sed 's/^create_clock -name clk -period 1000 /create_clock -name clk -period 700 /' \
	    constraints/cmp_lane.func.sdc > $(FLAT_DEMO)/fast.sdc
	@grep -q 'period 700 ' $(FLAT_DEMO)/fast.sdc
	@awk '/^\*D_NET/ { nets++ } nets <= 1 { print } nets == 1 && /^\*END/ { exit }' \
	    $(RC_DIR)/cmp_lane.spef > $(FLAT_DEMO)/one_net.spef
	@FLAT_BARE_PORTS=1 $(call flat_session,$(FLAT_DEMO)/fast,cmp_lane_shell,$(call final_file,lane,v) $(FLAT_DEMO)/shell.v, \
	    u_lane0 $(RC_DIR)/cmp_lane.spef,func,SS,$(FLAT_DEMO)/fast.sdc)
	@$(call flat_session,$(FLAT_DEMO)/bare,cmp_lane_shell,$(call final_file,lane,v) $(FLAT_DEMO)/shell.v, \
	    u_lane0 $(FLAT_DEMO)/one_net.spef,func,SS,constraints/cmp_lane.func.sdc)
	@$(call expect_failure,$(FLAT_DEMO)/fast.log, \
	    $(call check_env,flat,lane) CHECK_REPORT=$(FLAT_DEMO)/fast.rpt \
	    FLAT_RESULTS=$(FLAT_DEMO)/fast_func_SS.tsv tclsh scripts/check_flat.tcl)
	@$(call expect_message,$(FLAT_DEMO)/fast.log,func SS: setup slack -)
	@grep '^FAIL ' $(FLAT_DEMO)/fast.log
	@$(call expect_failure,$(FLAT_DEMO)/bare.log, \
	    $(call check_env,flat,lane) CHECK_REPORT=$(FLAT_DEMO)/bare.rpt \
	    FLAT_RESULTS=$(FLAT_DEMO)/bare_func_SS.tsv tclsh scripts/check_flat.tcl)
	@$(call expect_message,$(FLAT_DEMO)/bare.log,loaded drivers without parasitics)
	@grep '^FAIL ' $(FLAT_DEMO)/bare.log
	@echo "check-flat-demo: failed on the fast clock and on the missing parasitics, as it must"

# The clock-to-output arcs of page_valid in the top's slow model are made
# 5% slower, and the other corners stay as written. The top also misses at
# rst_n on every corner, so the demonstration looks for page_valid by name.
MODEL_DEMO := $(DEMO_DIR)/model

check-model-demo:
	@rm -rf $(MODEL_DEMO)
	@mkdir -p $(MODEL_DEMO)/views
	@cp $(TOP_FINAL)/kotare_cmp_TT.lib $(TOP_FINAL)/kotare_cmp_FF.lib $(MODEL_DEMO)/views/
	@awk '/^ *pin\("/ { port = ($$0 ~ /pin\("page_valid"\)/) } \
	    /^ *(cell_rise|cell_fall)\(/ { delay = 1 } \
	    /^ *(rise_transition|fall_transition)\(/ { delay = 0 } \
	    port && delay && /^ *(values\()?"/ { rest = $$0; line = ""; \
	        while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
	            line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) * 1.05); \
	            rest = substr(rest, RSTART + RLENGTH) } \
	        $$0 = line rest } \
	    { print }' $(TOP_FINAL)/kotare_cmp_SS.lib > $(MODEL_DEMO)/views/kotare_cmp_SS.lib
	@! cmp -s $(TOP_FINAL)/kotare_cmp_SS.lib $(MODEL_DEMO)/views/kotare_cmp_SS.lib \
	    || { echo "demo: the slow model is unchanged"; exit 1; }
	@$(call model_sessions,top,$(MODEL_DEMO),$(MODEL_DEMO)/views)
	@$(call expect_failure,$(MODEL_DEMO)/check.log, \
	    $(call model_env,top) CHECK_REPORT=$(MODEL_DEMO)/check.rpt \
	    MODEL_RESULTS="$(call model_results,top,$(MODEL_DEMO))" tclsh scripts/check_model.tcl)
	@$(call expect_message,$(MODEL_DEMO)/check.log,SS: output page_valid setup slack)
	@! grep -q '[TF][TF]: output page_valid' $(MODEL_DEMO)/check.log \
	    || { echo "demo: an unchanged corner failed at page_valid"; exit 1; }
	@grep '^FAIL .*page_valid' $(MODEL_DEMO)/check.log
	@echo "check-model-demo: failed on the slower page_valid arcs at SS alone, as it must"

SIGNOFF_DEMOS := check-margins-demo check-vt-demo check-cells-demo check-utilization-demo check-clock-demo \
                 check-rc-demo check-correlation-demo check-flat-demo check-model-demo

signoff-checks-demo: $(SIGNOFF_DEMOS)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

SIGNOFF_CHECKS := check-margins check-vt check-cells check-utilization check-clock check-rc check-correlation

$(SIGNOFF_CHECKS): %: %-lane %-top

signoff-checks-lane: $(addsuffix -lane,$(SIGNOFF_CHECKS)) check-flat-lane check-model-lane

signoff-checks-top: $(addsuffix -top,$(SIGNOFF_CHECKS)) check-flat check-model-top

signoff-checks: signoff-checks-lane signoff-checks-top

.PHONY: $(SIGNOFF_CHECKS) $(SIGNOFF_DEMOS) check-flat check-flat-lane check-model fit-layer-rc extract-lane extract-top \
        signoff-checks signoff-checks-lane signoff-checks-top signoff-checks-demo
