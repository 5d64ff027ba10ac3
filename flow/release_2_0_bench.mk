# ============================================================================
# release_2_0_bench.mk
# Release 2.0 equivalence, testbench runs and reset race
# ============================================================================

# ----------------------------------------------------------------------------
# Equivalence of both levels
# ----------------------------------------------------------------------------

# The final netlist of each level against the 2.0 RTL, and once a copy with
# two output drivers swapped, which must show a difference.
R20_EQ_LANE := build/eq/$(R20_LANE)
R20_EQ_TOP  := build/eq/$(R20_TOP)

# Layouts are not rebuilt from here, so a missing netlist stops the target.
r20_eq_netlists = for netlist in $(R20_LANE_FINAL)/cmp_lane.v $(R20_TOP_FINAL)/kotare_cmp.v; do \
                      [ -f $$netlist ] || { echo "$$netlist is missing; build its layout first"; exit 1; }; done

$(R20_EQ_LANE)/files.txt: $(R20_SRC)/applied
	@mkdir -p $(@D)
	printf '%s\n' $(R20_LANE_FILES) > $@

$(R20_EQ_TOP)/files.txt: $(R20_SRC)/applied
	@mkdir -p $(@D)
	printf '%s\n' $(R20_TOP_FILES) > $@

eq-2.0: $(TECH) $(R20_EQ_LANE)/files.txt $(R20_EQ_TOP)/files.txt
	@$(r20_eq_netlists)
	$(EQ_LANE_RUN) $(R20_LANE_FINAL)/cmp_lane.v $(R20_LANE_SYNTH)/stages $(R20_EQ_LANE)/files.txt $(R20_EQ_LANE)/final
	$(EQ_TOP_RUN) $(R20_TOP_FINAL)/kotare_cmp.v $(R20_TOP_SYNTH)/stages $(R20_EQ_TOP)/files.txt $(R20_EQ_TOP)/final
	@echo "eq-2.0: the final lane and top netlists are equivalent to the 2.0 RTL"

# The lane script ends with 1 on every failure, so the lane's own netlist
# is proved first with the same inputs, and its copy must then fail. The
# top script keeps the tool's status, and only 1 (a difference) counts.
eq-2.0-demo: $(TECH) $(R20_EQ_LANE)/files.txt $(R20_EQ_TOP)/files.txt
	@$(r20_eq_netlists)
	@mkdir -p $(R20_EQ_LANE)/swapped $(R20_EQ_TOP)/swapped
	$(EQ_LANE_RUN) $(R20_LANE_FINAL)/cmp_lane.v $(R20_LANE_SYNTH)/stages $(R20_EQ_LANE)/files.txt \
	    $(R20_EQ_LANE)/swapped/reference
	python3 scripts/swap_drivers.py $(R20_LANE_FINAL)/cmp_lane.v $(R20_EQ_LANE)/swapped/cmp_lane.v 'lane_data[0]' 'lane_data[1]'
	@if $(EQ_LANE_RUN) $(R20_EQ_LANE)/swapped/cmp_lane.v $(R20_LANE_SYNTH)/stages $(R20_EQ_LANE)/files.txt \
	        $(R20_EQ_LANE)/swapped/eq; then \
	    echo "eq-2.0-demo: the lane netlist with swapped lane_data drivers passed"; exit 1; fi
	python3 scripts/swap_drivers.py $(R20_TOP_FINAL)/kotare_cmp.v $(R20_EQ_TOP)/swapped/kotare_cmp.v 'hrdata[0]' 'hrdata[1]'
	@status=0; $(EQ_TOP_RUN) $(R20_EQ_TOP)/swapped/kotare_cmp.v $(R20_TOP_SYNTH)/stages $(R20_EQ_TOP)/files.txt \
	    $(R20_EQ_TOP)/swapped/eq || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eq-2.0-demo: the top ended with $$status, not with a difference"; exit 1; fi
	@echo "eq-2.0-demo: both netlists with swapped output drivers differ from the 2.0 RTL, as they must"

.PHONY: eq-2.0 eq-2.0-demo

# ----------------------------------------------------------------------------
# Testbench runs on the 2.0 RTL
# ----------------------------------------------------------------------------

# The runs of both design files, each once, at the 2.0 core period, and the
# AHB reset split bench. The saturation run places its counts by RTL name,
# so every run has BENCH_RTL.
R20_BENCH_DIR    := $(CHECKS_DIR)/bench-2.0
R20_PERIOD_NS    := 0.8333
R20_BENCH_FILES  := $(addprefix $(R20_SRC)/,$(BENCH_FILES))
R20_TOP_RUNS      = $(call bench_runs,$(R20_TOP_DESIGN))
R20_LANE_RUNS     = $(call bench_runs,$(R20_LANE_DESIGN))
R20_BENCH_RUNS    = $(R20_TOP_RUNS) $(filter-out $(R20_TOP_RUNS),$(R20_LANE_RUNS))

# $(call r20_run_bench,DIR,FILES,RUNS,DEFINES) is one shell command that runs
# the top testbench once for each run, as run_bench does, at R20_PERIOD_NS.
# A run passes only when its last line says so and its summary names the
# test and seed that it asks for.
r20_run_bench = ( rm -rf $(1) && mkdir -p $(1) && cp -r tests $(1)/tests || exit 1; \
    [ -n '$(strip $(3))' ] || { echo "no runs for $(1)"; exit 1; }; \
    failed=0; for run in $(3); do \
        log=$(1)/$${run//[+=]/}.log; \
        plusargs=$$(echo $$run | tr ',' ' '); \
        $(call sim_rtl,$(1),kotare_cmp_tb,$(4),$(SIM_CELLS), \
            $(TOP_MACRO_MODELS) $(2),$$log,$$plusargs +period_ns=$(R20_PERIOD_NS)) || true; \
        named="^run $$(echo $$run | sed 's/^+test=\([a-z_]*\),+seed=\([0-9]*\)$$/\1 seed \2/'):"; \
        if [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
            echo "FAIL  $$run"; tail -n 5 $$log; failed=1; \
        elif ! grep -q "$$named" $$log; then \
            echo "FAIL  $$run passed without running the test that it names"; failed=1; \
        else echo "pass  $$run"; fi; \
    done; exit $$failed )

# Latency without contention, at most 20 cycles at 1.2 GHz
R20_LATENCY_DIR   := $(CHECKS_DIR)/latency-2.0
R20_LATENCY_FILES := $(addprefix $(R20_SRC)/,$(LATENCY_FILES))
R20_LATENCY_BOUND := 20

# $(call r20_latency,DIR,BOUND) runs the latency bench on the 2.0 RTL.
define r20_latency
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r tests $(1)/tests
	@$(call sim_rtl,$(1),kotare_cmp_latency_tb,,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(R20_TOP_FILES) $(R20_LATENCY_FILES),$(1)/latency.log, \
	    +seed=1 +period_ns=$(R20_PERIOD_NS) +bound=$(2)) || true
endef

# AHB reset split across the slave's transfer state, and across the flops
# that hresetn reaches at each data-phase edge of a bridged transfer. The
# bench deposits into those registers by their RTL names, so it runs on the
# RTL alone and is not in the design file.
R20_SPLIT_DIR   := $(CHECKS_DIR)/reset-split-2.0
R20_SPLIT_FILES := $(addprefix $(R20_SRC)/tb/,cmp_model_pkg.sv cmp_bench_pkg.sv ahb_reset_split_tb.sv)

# $(call r20_reset_split,DIR,RTL_FILES) runs the split bench in DIR.
define r20_reset_split
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(call sim_rtl,$(1),ahb_reset_split_tb,,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(2) $(R20_SPLIT_FILES),$(1)/split.log,+seed=1 +period_ns=$(R20_PERIOD_NS)) || true
endef

# $(call r20_split_verdict,DIR,TARGET) prints the summary and fails unless
# the run passed.
r20_split_verdict = grep '^run ahb_reset_split' $(1)/split.log || { tail -n 20 $(1)/split.log; exit 1; }; \
                    [ "$$(grep -v '^\s*$$' $(1)/split.log | tail -n 1)" = "BENCH PASS" ] \
                    || { grep -m 5 'BENCH FAIL' $(1)/split.log; echo "$(2): the AHB reset split bench failed"; exit 1; }

bench-2.0-reset-split: $(SIM_CELLS) $(R20_SRC)/applied
	$(call r20_reset_split,$(R20_SPLIT_DIR),$(R20_TOP_FILES))
	@$(call r20_split_verdict,$(R20_SPLIT_DIR),bench-2.0-reset-split)
	@echo "bench-2.0-reset-split: no mix of the flops that an AHB reset splits leaves a second request, a request with stale fields or a lost IDLE_LIMIT"

bench-2.0: $(SIM_CELLS) $(R20_SRC)/applied
	@$(call r20_run_bench,$(R20_BENCH_DIR),$(R20_TOP_FILES) $(R20_BENCH_FILES),$(R20_BENCH_RUNS),BENCH_RTL)
	$(call r20_latency,$(R20_LATENCY_DIR),$(R20_LATENCY_BOUND))
	@grep '^latency at ' $(R20_LATENCY_DIR)/latency.log || { tail -n 20 $(R20_LATENCY_DIR)/latency.log; exit 1; }
	@[ "$$(grep -v '^\s*$$' $(R20_LATENCY_DIR)/latency.log | tail -n 1)" = "BENCH PASS" ] \
	    || { echo "bench-2.0: the latency bench failed a bound of $(R20_LATENCY_BOUND) cycles"; exit 1; }
	$(call r20_reset_split,$(R20_SPLIT_DIR),$(R20_TOP_FILES))
	@$(call r20_split_verdict,$(R20_SPLIT_DIR),bench-2.0)
	@echo "bench-2.0: every run passes on the 2.0 RTL, latency is within $(R20_LATENCY_BOUND) cycles, and no split AHB reset leaves a second request"

# ----------------------------------------------------------------------------
# Faulty designs
# ----------------------------------------------------------------------------

# The saturation run fails on each faulty copy of the 2.0 RTL and on the 1.3
# RTL, with the messages of bench-1.4-demo. The run check fails on the 1.3
# RTL, whose ID is one revision behind, and the latency bench on a bound of
# 12 cycles. The tests that 2.0 adds fail on the 1.4 RTL first.
R20_BENCH_DEMO     := $(CHECKS_DIR)/bench-2.0-demo
R20_SATURATION_RUN := +test=saturation +seed=16 +period_ns=$(R20_PERIOD_NS)
R20_DEMO_RUN       := +test=registers,+seed=7

# $(call r20_bench_fault,NAME,RTL,PATCH)
define r20_bench_fault
	@mkdir -p $(R20_BENCH_DEMO)/$(1)
	@cp -r tests $(R20_BENCH_DEMO)/$(1)/tests
	@cp -r $(2) $(R20_BENCH_DEMO)/$(1)/rtl
	$(if $(3),@patch -d $(R20_BENCH_DEMO)/$(1) -p1 -s < $(3))
	@$(call sim_rtl,$(R20_BENCH_DEMO)/$(1),kotare_cmp_tb,BENCH_RTL,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(subst $(R20_SRC)/rtl/,$(R20_BENCH_DEMO)/$(1)/rtl/,$(R20_TOP_FILES)) $(R20_BENCH_FILES), \
	    $(R20_BENCH_DEMO)/$(1)/saturation.log,$(R20_SATURATION_RUN)) || true
	$(call r14_expect_failure,$(1),$(R20_BENCH_DEMO)/$(1)/saturation.log,bench-2.0-demo)

endef

bench-2.0-demo: $(SIM_CELLS) $(R20_SRC)/applied $(R13_SRC)/applied \
                $(foreach fault,$(R14_BENCH_FAULTS),tests/cases/$(fault).patch) bench-2.0-repairs-demo \
                bench-2.0-split-demo
	@rm -rf $(R20_BENCH_DEMO)
	$(foreach fault,$(R14_BENCH_FAULTS),$(call r20_bench_fault,$(fault),$(R20_SRC)/rtl,tests/cases/$(fault).patch))
	$(call r20_bench_fault,release-1.3,$(R13_SRC)/rtl,)
	@mkdir -p $(R20_BENCH_DEMO)/runs-1.3/rtl
	@cp -r $(R13_SRC)/rtl/. $(R20_BENCH_DEMO)/runs-1.3/rtl
	@if $(call r20_run_bench,$(R20_BENCH_DEMO)/runs, \
	        $(subst $(R20_SRC)/rtl/,$(R20_BENCH_DEMO)/runs-1.3/rtl/,$(R20_TOP_FILES)) $(R20_BENCH_FILES), \
	        $(R20_DEMO_RUN),BENCH_RTL); then \
	    echo "bench-2.0-demo: the 1.3 RTL passed $(R20_DEMO_RUN)"; exit 1; fi
	@grep -h -m 1 'ID (000) reads' $(R20_BENCH_DEMO)/runs/*.log \
	    || { echo "bench-2.0-demo: the 1.3 RTL failed $(R20_DEMO_RUN) without the ID message"; exit 1; }
	$(call r20_latency,$(R20_BENCH_DEMO)/latency,12)
	@if [ "$$(grep -v '^\s*$$' $(R20_BENCH_DEMO)/latency/latency.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench-2.0-demo: the latency bench passed a bound of 12 cycles"; exit 1; fi
	@grep -m 3 'above 12' $(R20_BENCH_DEMO)/latency/latency.log \
	    || { tail -n 5 $(R20_BENCH_DEMO)/latency/latency.log; echo "bench-2.0-demo: the latency run failed without a bound message"; exit 1; }
	@echo "bench-2.0-demo: every faulty design and the lowered bound failed, as they must"

# The split bench fails on a copy of the 2.0 RTL whose bridge loads the
# request's address and direction with send, and so with the hresetn term,
# and it must fail with the request-edge message.
R20_SPLIT_FAULT      := request_fields_on_pin
R20_SPLIT_FAULT_DEMO := $(CHECKS_DIR)/bench-2.0-split-demo
R20_SPLIT_FAULT_SAYS := the request toggle flipped with
R20_SPLIT_FAULT_RTL   = $(subst $(R20_SRC)/rtl/,$(R20_SPLIT_FAULT_DEMO)/rtl/,$(R20_TOP_FILES))

bench-2.0-split-demo: $(SIM_CELLS) $(R20_SRC)/applied tests/cases/$(R20_SPLIT_FAULT).patch
	@rm -rf $(R20_SPLIT_FAULT_DEMO)
	@mkdir -p $(R20_SPLIT_FAULT_DEMO)
	@cp -r $(R20_SRC)/rtl $(R20_SPLIT_FAULT_DEMO)/rtl
	@patch -d $(R20_SPLIT_FAULT_DEMO) -p1 -s < tests/cases/$(R20_SPLIT_FAULT).patch
	$(call r20_reset_split,$(R20_SPLIT_FAULT_DEMO)/split,$(R20_SPLIT_FAULT_RTL))
	@if [ "$$(grep -v '^\s*$$' $(R20_SPLIT_FAULT_DEMO)/split/split.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench-2.0-split-demo: $(R20_SPLIT_FAULT) passed the AHB reset split bench"; exit 1; fi
	@grep '^run ahb_reset_split' $(R20_SPLIT_FAULT_DEMO)/split/split.log
	@grep -m 3 '^BENCH FAIL .*$(R20_SPLIT_FAULT_SAYS)' $(R20_SPLIT_FAULT_DEMO)/split/split.log \
	    || { tail -n 5 $(R20_SPLIT_FAULT_DEMO)/split/split.log; \
	         echo "bench-2.0-split-demo: $(R20_SPLIT_FAULT) failed without '$(R20_SPLIT_FAULT_SAYS)'"; exit 1; }
	@echo "bench-2.0-split-demo: $(R20_SPLIT_FAULT) failed the request-edge split, as it must"

.PHONY: bench-2.0-split-demo

# ----------------------------------------------------------------------------
# Saturation on the final top netlist
# ----------------------------------------------------------------------------

# As bench-1.4-netlist, with the final 2.0 lane netlist in the four lanes.
# Layouts are not rebuilt from here, so a missing netlist stops the target.
R20_NETLIST_FINAL ?= $(R20_TOP_FINAL)/kotare_cmp.v
R20_NETLIST_LANE  ?= $(R20_LANE_FINAL)/cmp_lane.v
R20_NETLIST_DIR   := $(CHECKS_DIR)/bench-2.0-netlist

# $(call r20_netlist_run,DIR,NETLIST)
define r20_netlist_run
	@for netlist in $(2) $(R20_NETLIST_LANE); do \
	    [ -f $$netlist ] || { echo "$$netlist is missing; build its layout first"; exit 1; }; done
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r tests $(1)/tests
	python3 scripts/stall_flops.py --netlist $(2) --out $(1)/stall_flops.svh
	@$(call sim_netlist,$(1),kotare_cmp_tb,BENCH_NETLIST,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(R20_NETLIST_LANE) $(2) $(R20_BENCH_FILES),$(1)/saturation.log,$(R20_SATURATION_RUN)) || true
endef

bench-2.0-netlist: $(SIM_CELLS) $(R20_SRC)/applied
	$(call r20_netlist_run,$(R20_NETLIST_DIR),$(R20_NETLIST_FINAL))
	@grep '^saturation: \|^run saturation' $(R20_NETLIST_DIR)/saturation.log || tail -n 5 $(R20_NETLIST_DIR)/saturation.log
	@[ "$$(grep -v '^\s*$$' $(R20_NETLIST_DIR)/saturation.log | tail -n 1)" = "BENCH PASS" ] \
	    || { grep -m 10 'BENCH FAIL' $(R20_NETLIST_DIR)/saturation.log; echo "bench-2.0-netlist: FAIL on $(R20_NETLIST_FINAL)"; exit 1; }
	@echo "bench-2.0-netlist: the counters of $(R20_NETLIST_FINAL) saturate and clear as specified"

# The final 1.3 top netlist, with the 2.0 lanes, keeps revision 2 and
# counters that wrap.
R20_NETLIST_DEMO := $(CHECKS_DIR)/bench-2.0-netlist-demo

bench-2.0-netlist-demo: $(SIM_CELLS) $(R20_SRC)/applied
	$(call r20_netlist_run,$(R20_NETLIST_DEMO),$(R13_FINAL)/kotare_cmp.v)
	$(call r14_expect_failure,release-1.3,$(R20_NETLIST_DEMO)/saturation.log,bench-2.0-netlist-demo)
	@echo "bench-2.0-netlist-demo: the final 1.3 netlist failed the saturation test, as it must"

.PHONY: bench-2.0 bench-2.0-reset-split bench-2.0-demo bench-2.0-netlist bench-2.0-netlist-demo

# ----------------------------------------------------------------------------
# Tests of the 2.0 repairs on the 1.4 RTL
# ----------------------------------------------------------------------------

# The page stream and reset runs of the design file and the split bench must
# each fail on the 1.4 RTL, which 2.0 mends, with every message of its fault
# (messages are separated by |).
R20_REPAIRS_DEMO  := $(CHECKS_DIR)/bench-2.0-repairs-demo
R20_REPAIR_TESTS  := +test=ready_phase% +test=ready_drops% +test=ahb_reset% +test=both_resets%
R20_REPAIR_RUNS    = $(foreach run,$(R20_TOP_RUNS),$(if $(filter $(R20_REPAIR_TESTS),$(run)),$(run)))
R20_PRESENT_FILES := $(subst $(R20_SRC)/rtl/,$(R14_SRC)/rtl/,$(R20_TOP_FILES))

R20_REPAIR_SAYS_ready_phase     := beats in the first
R20_REPAIR_SAYS_ready_drops     := with page_valid low while page_ready was high and pages were waiting
R20_REPAIR_SAYS_ahb_reset_split := a bridge request followed the fall of hresetn|IDLE_LIMIT reads 00000000 after the AHB reset
R20_REPAIR_SAYS_ahb_reset       := the hwdata driven after the fall
R20_REPAIR_SAYS_both_resets     := ended with ERROR, yet IDLE_LIMIT reads|ended with ERROR, and the core side wrote IDLE_LIMIT 2 times

# $(call r20_expect_failure,NAME,LOG) passes when LOG ends without a pass
# and holds each message of NAME.
define r20_expect_failure
	@if [ "$$(grep -v '^\s*$$' $(2) 2>/dev/null | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench-2.0-repairs-demo: $(1) passed on the 1.4 RTL"; exit 1; fi
	@IFS='|' read -ra says <<< '$(R20_REPAIR_SAYS_$(1))'; \
	for say in "$${says[@]}"; do \
	    line=$$(grep -m 1 -F -- "$$say" $(2)) \
	        || { tail -n 5 $(2); echo "bench-2.0-repairs-demo: $(1) failed without '$$say'"; exit 1; }; \
	    echo "$(1): $${line#BENCH FAIL }"; \
	done
endef

bench-2.0-repairs-demo: $(SIM_CELLS) $(R20_SRC)/applied $(R14_SRC)/applied
	@rm -rf $(R20_REPAIRS_DEMO)
	@[ $(words $(R20_REPAIR_RUNS)) -eq 4 ] \
	    || { echo "bench-2.0-repairs-demo: $(R20_TOP_DESIGN) lists '$(R20_REPAIR_RUNS)', not the two page stream and two reset runs"; exit 1; }
	@for run in $(R20_REPAIR_RUNS); do \
	    name=$$(echo $$run | sed 's/^+test=\([a-z_]*\),.*$$/\1/'); dir=$(R20_REPAIRS_DEMO)/$$name; \
	    mkdir -p $$dir; cp -r tests $$dir/tests; \
	    $(call sim_rtl,$$dir,kotare_cmp_tb,BENCH_RTL,$(SIM_CELLS), \
	        $(TOP_MACRO_MODELS) $(R20_PRESENT_FILES) $(R20_BENCH_FILES),$$dir/$$name.log, \
	        $$(echo $$run | tr ',' ' ') +period_ns=$(R20_PERIOD_NS)) || true; \
	done
	$(call r20_expect_failure,ready_phase,$(R20_REPAIRS_DEMO)/ready_phase/ready_phase.log)
	$(call r20_expect_failure,ready_drops,$(R20_REPAIRS_DEMO)/ready_drops/ready_drops.log)
	$(call r20_expect_failure,ahb_reset,$(R20_REPAIRS_DEMO)/ahb_reset/ahb_reset.log)
	$(call r20_expect_failure,both_resets,$(R20_REPAIRS_DEMO)/both_resets/both_resets.log)
	$(call r20_reset_split,$(R20_REPAIRS_DEMO)/ahb_reset_split,$(R20_PRESENT_FILES))
	$(call r20_expect_failure,ahb_reset_split,$(R20_REPAIRS_DEMO)/ahb_reset_split/split.log)
	@echo "bench-2.0-repairs-demo: each new test failed on the 1.4 RTL with its own message, as it must"

.PHONY: bench-2.0-repairs-demo

# ----------------------------------------------------------------------------
# Reset race at the register bridge
# ----------------------------------------------------------------------------

# The core reset against the bridge acknowledge at the AHB side, on the
# final top with its extraction and the lanes' scan views, one corner a
# session.
R20_RACE_DIR := $(CHECKS_DIR)/reset-race-2.0

# $(call r20_reset_race,CORNER)
r20_reset_race = RACE_DB=$(R20_TOP_FINAL)/kotare_cmp.odb RACE_SPEF=$(R20_TOP_FINAL)/kotare_cmp.spef \
                 RACE_SDC=$(R20_TOP_SDC) RACE_PARTITION_LIB=$(R20_LANE_FINAL)/cmp_lane_scan_$(1).lib \
                 RACE_PERIOD_PS=833.3 RACE_CORNER=$(1) RACE_OUT=$(R20_RACE_DIR)/$(1).tsv \
                 $(PNR) scripts/reset_race.tcl > $(R20_RACE_DIR)/$(1).log 2>&1 \
                 || { tail -n 20 $(R20_RACE_DIR)/$(1).log; exit 1; }

report-reset-race-2.0: $(TECH)
	@for file in $(R20_TOP_FINAL)/kotare_cmp.odb $(R20_TOP_FINAL)/kotare_cmp.spef \
	        $(R20_LANE_FINAL)/cmp_lane_scan_SS.lib $(R20_LANE_FINAL)/cmp_lane_scan_FF.lib; do \
	    [ -f $$file ] || { echo "$$file is missing; build its layout first"; exit 1; }; done
	@rm -rf $(R20_RACE_DIR)
	@mkdir -p $(R20_RACE_DIR)
	@$(call r20_reset_race,SS)
	@$(call r20_reset_race,FF)
	@{ cat $(R20_RACE_DIR)/SS.tsv; sed 1,2d $(R20_RACE_DIR)/FF.tsv; } > $(R20_RACE_DIR)/reset_race.rpt
	@grep -v '^#' $(R20_RACE_DIR)/reset_race.rpt | column -t -s $$'\t'

.PHONY: report-reset-race-2.0

# ----------------------------------------------------------------------------
# Formal properties on the 2.0 RTL
# ----------------------------------------------------------------------------

# Every proof of 1.0 and 1.4, and the 2.0 proof of the AHB slave's split
# reset edge, with its RTL files taken from the 2.0 copy. Each proof's file
# list must name the copy, and the split proof must read the write-data load
# properties, or the target fails.
R20_FORMAL_DIR    := $(FORMAL_DIR)/release-2.0
R20_SPLIT_PROOF   := ahb_reset_split
R20_LOAD_PROPS    := cmp_load_wdata_props.sv
R20_FORMAL_PROOFS := $(FORMAL_PROOFS) $(R14_FORMAL_PROOF) $(R20_SPLIT_PROOF)

formal-2.0: $(R20_SRC)/applied
	@rm -rf $(R20_FORMAL_DIR)
	@mkdir -p $(R20_FORMAL_DIR)
	@failed=0; for proof in $(R20_FORMAL_PROOFS); do \
	    sed -e 's#^rtl/#$(R20_SRC)/rtl/#' -e 's#^$(R14_SRC)/rtl/#$(R20_SRC)/rtl/#' tests/formal/$$proof.sby \
	        > $(R20_FORMAL_DIR)/$$proof.sby; \
	    if grep -q '^rtl/\|^$(R14_SRC)/' $(R20_FORMAL_DIR)/$$proof.sby || ! grep -q '^$(R20_SRC)/rtl/' $(R20_FORMAL_DIR)/$$proof.sby; then \
	        echo "FAIL  $$proof: its files do not all come from $(R20_SRC)"; failed=1; continue; fi; \
	    if [ $$proof = $(R20_SPLIT_PROOF) ] && ! grep -q '^read_slang .* $(R20_LOAD_PROPS)' $(R20_FORMAL_DIR)/$$proof.sby; then \
	        echo "FAIL  $$proof: it does not read $(R20_LOAD_PROPS)"; failed=1; continue; fi; \
	    sby -f -d $(R20_FORMAL_DIR)/$$proof $(R20_FORMAL_DIR)/$$proof.sby > $(R20_FORMAL_DIR)/$$proof.log 2>&1 || true; \
	    if grep -q 'DONE (PASS' $(R20_FORMAL_DIR)/$$proof.log; then echo "pass  $$proof"; \
	    else echo "FAIL  $$proof"; tail -n 8 $(R20_FORMAL_DIR)/$$proof.log; failed=1; fi; \
	done; exit $$failed

.PHONY: formal-2.0

# The split-edge proof fails on the 1.4 slave, whose WAIT code holds every
# bit of SEND, at its no_split_send assertion. The 1.4 slave also makes a
# request while hresetn is low, so the demo runs pdr with --keep-going to
# solve every assertion rather than stop at the first counterexample. The
# 1.4 slave has no write-data load, so the load properties are left out.
R20_SPLIT_DEMO := $(FORMAL_DIR)/release-2.0-demo

formal-2.0-demo: $(R14_SRC)/applied
	@rm -rf $(R20_SPLIT_DEMO)
	@mkdir -p $(R20_SPLIT_DEMO)
	sed -e 's#^$(R20_SRC)/rtl/#$(R14_SRC)/rtl/#' -e 's#^abc pdr$$#abc --keep-going pdr#' \
	    -e '\#^tests/formal/$(R20_LOAD_PROPS)$$#d' -e '/^read_slang /s# $(R20_LOAD_PROPS)##' \
	    tests/formal/$(R20_SPLIT_PROOF).sby > $(R20_SPLIT_DEMO)/proof.sby
	@if grep -v '^#' $(R20_SPLIT_DEMO)/proof.sby | grep -q '$(R20_LOAD_PROPS)'; then \
	    echo "formal-2.0-demo: the proof on the 1.4 slave still reads $(R20_LOAD_PROPS)"; exit 1; fi
	@grep -q '^$(R14_SRC)/rtl/cmp_ahb_slave.sv' $(R20_SPLIT_DEMO)/proof.sby \
	    || { echo "formal-2.0-demo: the proof does not read the 1.4 slave"; exit 1; }
	@grep -q '^abc --keep-going pdr$$' $(R20_SPLIT_DEMO)/proof.sby \
	    || { echo "formal-2.0-demo: the demo proof does not run abc --keep-going pdr"; exit 1; }
	@sby -f -d $(R20_SPLIT_DEMO)/proof $(R20_SPLIT_DEMO)/proof.sby > $(R20_SPLIT_DEMO)/proof.log 2>&1 || true
	@if grep -q 'DONE (PASS' $(R20_SPLIT_DEMO)/proof.log; then \
	    echo "formal-2.0-demo: the split-edge proof passed on the 1.4 slave"; exit 1; fi
	@grep 'failed assertion' $(R20_SPLIT_DEMO)/proof.log | sed 's#.*u_split_props\.\([a-z_]*\) at \(.*\)#formal-2.0-demo: 1.4 slave fails \1 (\2)#'
	@if grep -q 'failed assertion .*request_from_send' $(R20_SPLIT_DEMO)/proof.log; then \
	    echo "formal-2.0-demo: the 1.4 request decode does not match the property"; exit 1; fi
	@grep -q 'failed assertion .*no_split_send' $(R20_SPLIT_DEMO)/proof.log \
	    || { tail -n 8 $(R20_SPLIT_DEMO)/proof.log; echo "formal-2.0-demo: the proof ended without a split-edge failure"; exit 1; }
	@echo "formal-2.0-demo: the split-edge proof fails on the 1.4 slave, as it must"

.PHONY: formal-2.0-demo
