# ============================================================================
# checks.mk
# Scan shift and four-state reset simulations
# ============================================================================

CHECKS_DIR := build/checks

# The final netlists by default, with the clock tree and the hold buffers on
# the shift paths. The same targets run on the placed ones with
# LANE_SCAN_NETLIST=build/cmp_lane/place/8_placed.v and
# TOP_SCAN_NETLIST=build/kotare_cmp/place/8_placed.v. The top check reads
# the lane netlist with its own.
LANE_SCAN_NETLIST ?= build/cmp_lane/final/cmp_lane.v
TOP_SCAN_NETLIST  ?= build/kotare_cmp/final/kotare_cmp.v

LANE_MACRO_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
TOP_MACRO_MODELS  := $(LANE_MACRO_MODELS) models/fakeram_256x64.sv

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The platform's models cover RVT alone. The copy holds every cell under its
# RVT, LVT and SLVT names, with each primitive once.
STDCELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SIM_CELLS      := $(CHECKS_DIR)/cells/asap7_cells.v

$(SIM_CELLS): scripts/sim_cells.py $(wildcard $(STDCELL_MODELS)/*.v)
	python3 scripts/sim_cells.py --models $(STDCELL_MODELS) --out $@

# $(call sim_verdict,LOG,PREFIX) prints the summary lines of a run and fails
# unless one of them is a pass.
sim_verdict = grep '^$(2): ' $(1) || { tail -n 20 $(1); exit 1; }; grep -q '^$(2): PASS' $(1)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_BENCH := tb/scan_shift_tb.sv

LANE_CHAIN_RULES := --chain-clock 0-3=clk
TOP_CHAIN_RULES  := --chain-clock 0-18=clk --chain-clock 19=hclk \
                    --chain-through 0-3=u_lane0 --chain-through 4-7=u_lane1 \
                    --chain-through 8-11=u_lane2 --chain-through 12-15=u_lane3

# $(call trace_chains,DIR,TOP,NETLISTS,MACRO_MODELS,RULES) writes the chain
# table that the bench includes, and the report.
trace_chains = python3 scripts/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
               --library $(SIM_CELLS) $(addprefix --library ,$(4)) $(5) \
               --header $(1)/scan_chains.svh --report $(1)/chains.rpt

SCAN_LANE_DIR := $(CHECKS_DIR)/scan-lane
SCAN_TOP_DIR  := $(CHECKS_DIR)/scan-top

check-scan-lane: $(SIM_CELLS) $(LANE_SCAN_NETLIST)
	@rm -rf $(SCAN_LANE_DIR)
	@mkdir -p $(SCAN_LANE_DIR)
	$(call trace_chains,$(SCAN_LANE_DIR),cmp_lane,$(LANE_SCAN_NETLIST),$(LANE_MACRO_MODELS),$(LANE_CHAIN_RULES))
	$(call sim_netlist,$(SCAN_LANE_DIR),scan_shift_tb,,$(SIM_CELLS), \
	    $(LANE_MACRO_MODELS) $(LANE_SCAN_NETLIST) $(SCAN_BENCH),$(SCAN_LANE_DIR)/shift.log) \
	    || { tail -n 20 $(SCAN_LANE_DIR)/shift.log; exit 1; }
	@$(call sim_verdict,$(SCAN_LANE_DIR)/shift.log,scan shift)

check-scan-top: $(SIM_CELLS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@rm -rf $(SCAN_TOP_DIR)
	@mkdir -p $(SCAN_TOP_DIR)
	$(call trace_chains,$(SCAN_TOP_DIR),kotare_cmp,$(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST), \
	    $(TOP_MACRO_MODELS),$(TOP_CHAIN_RULES))
	$(call sim_netlist,$(SCAN_TOP_DIR),scan_shift_tb,SCAN_TOP,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST) $(SCAN_BENCH),$(SCAN_TOP_DIR)/shift.log) \
	    || { tail -n 20 $(SCAN_TOP_DIR)/shift.log; exit 1; }
	@$(call sim_verdict,$(SCAN_TOP_DIR)/shift.log,scan shift)

# ----------------------------------------------------------------------------
# Scan shift on faulty netlists
# ----------------------------------------------------------------------------

# One copy of the lane netlist has an SI pin cut open, one has the SI pins of
# two flops swapped, and one copy of the top has a core flop moved to hclk.
# The tracer must fail on all three, and the shift simulation must fail on
# the swapped copy with the table of the good netlist.
SCAN_DEMO_DIR := $(CHECKS_DIR)/scan-demo

check-scan-demo: $(SIM_CELLS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@rm -rf $(SCAN_DEMO_DIR)
	@mkdir -p $(SCAN_DEMO_DIR)/good $(SCAN_DEMO_DIR)/cut $(SCAN_DEMO_DIR)/swap $(SCAN_DEMO_DIR)/clock
	$(call trace_chains,$(SCAN_DEMO_DIR)/good,cmp_lane,$(LANE_SCAN_NETLIST),$(LANE_MACRO_MODELS), \
	    $(LANE_CHAIN_RULES)) > $(SCAN_DEMO_DIR)/good/trace.log
	python3 scripts/scan_fault.py $(LANE_SCAN_NETLIST) $(SCAN_DEMO_DIR)/cut/cmp_lane.v --cut 500
	python3 scripts/scan_fault.py $(LANE_SCAN_NETLIST) $(SCAN_DEMO_DIR)/swap/cmp_lane.v --swap 1000 2500
	python3 scripts/scan_fault.py $(TOP_SCAN_NETLIST) $(SCAN_DEMO_DIR)/clock/kotare_cmp.v --reclock 3000 hclk

	@if $(call trace_chains,$(SCAN_DEMO_DIR)/cut,cmp_lane,$(SCAN_DEMO_DIR)/cut/cmp_lane.v, \
	        $(LANE_MACRO_MODELS),$(LANE_CHAIN_RULES)) > $(SCAN_DEMO_DIR)/cut/trace.log; then \
	    echo "the chain tracer passed a cut chain"; exit 1; fi
	@grep '^FAIL' $(SCAN_DEMO_DIR)/cut/trace.log | cut -c 1-120
	@grep -q 'broken at undriven net' $(SCAN_DEMO_DIR)/cut/trace.log

	@if $(call trace_chains,$(SCAN_DEMO_DIR)/swap,cmp_lane,$(SCAN_DEMO_DIR)/swap/cmp_lane.v, \
	        $(LANE_MACRO_MODELS),$(LANE_CHAIN_RULES)) > $(SCAN_DEMO_DIR)/swap/trace.log; then \
	    echo "the chain tracer passed swapped SI pins"; exit 1; fi
	@grep '^FAIL' $(SCAN_DEMO_DIR)/swap/trace.log | cut -c 1-120
	@grep -q 'in closed loops' $(SCAN_DEMO_DIR)/swap/trace.log

	@if $(call trace_chains,$(SCAN_DEMO_DIR)/clock,kotare_cmp, \
	        $(SCAN_DEMO_DIR)/clock/kotare_cmp.v $(LANE_SCAN_NETLIST),$(TOP_MACRO_MODELS), \
	        $(TOP_CHAIN_RULES)) > $(SCAN_DEMO_DIR)/clock/trace.log; then \
	    echo "the chain tracer passed a chain on two clocks"; exit 1; fi
	@grep '^FAIL' $(SCAN_DEMO_DIR)/clock/trace.log | cut -c 1-120
	@grep -q 'mixes clocks' $(SCAN_DEMO_DIR)/clock/trace.log

	cp $(SCAN_DEMO_DIR)/good/scan_chains.svh $(SCAN_DEMO_DIR)/swap/
	@if $(call sim_netlist,$(SCAN_DEMO_DIR)/swap,scan_shift_tb,,$(SIM_CELLS), \
	        $(LANE_MACRO_MODELS) $(SCAN_DEMO_DIR)/swap/cmp_lane.v $(SCAN_BENCH),$(SCAN_DEMO_DIR)/swap/shift.log); then \
	    echo "the shift simulation passed swapped SI pins"; exit 1; fi
	@grep '^scan shift: ' $(SCAN_DEMO_DIR)/swap/shift.log | grep -v ' shift [0-9]*:'
	@grep -q 'scan shift: FAIL [1-9][0-9]* mismatches' $(SCAN_DEMO_DIR)/swap/shift.log
	@echo "check-scan-demo: every faulty copy failed, as it must"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

XPROP_BENCH      := tb/xprop_tb.sv
XPROP_DIR        := $(CHECKS_DIR)/xprop
XPROP_TOP_FILES  ?= $(TOP_FILES)
XPROP_LANE_FILES ?= $(LANE_FILES)

check-xprop: $(SIM_CELLS)
	@rm -rf $(XPROP_DIR)
	@mkdir -p $(XPROP_DIR)/top $(XPROP_DIR)/lane
	$(call sim_rtl,$(XPROP_DIR)/top,xprop_tb,,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(XPROP_TOP_FILES) $(XPROP_BENCH),$(XPROP_DIR)/top/xprop.log) \
	    || { tail -n 20 $(XPROP_DIR)/top/xprop.log; exit 1; }
	@$(call sim_verdict,$(XPROP_DIR)/top/xprop.log,xprop)
	$(call sim_rtl,$(XPROP_DIR)/lane,xprop_tb,XPROP_LANE,$(SIM_CELLS), \
	    $(LANE_MACRO_MODELS) $(XPROP_LANE_FILES) $(XPROP_BENCH),$(XPROP_DIR)/lane/xprop.log) \
	    || { tail -n 20 $(XPROP_DIR)/lane/xprop.log; exit 1; }
	@$(call sim_verdict,$(XPROP_DIR)/lane/xprop.log,xprop)

# A copy of the RTL in which send_beat has no reset leaves page_last unknown,
# and the run must fail on it.
XPROP_DEMO_DIR   := $(CHECKS_DIR)/xprop-demo
XPROP_DEMO_PATCH := tests/cases/xprop_no_reset.patch

check-xprop-demo: $(SIM_CELLS) $(XPROP_DEMO_PATCH)
	@rm -rf $(XPROP_DEMO_DIR)
	@mkdir -p $(XPROP_DEMO_DIR)
	cp -r rtl $(XPROP_DEMO_DIR)/rtl
	patch -s -d $(XPROP_DEMO_DIR) -p1 < $(XPROP_DEMO_PATCH)
	@if $(call sim_rtl,$(XPROP_DEMO_DIR),xprop_tb,,$(SIM_CELLS), \
	        $(TOP_MACRO_MODELS) $(addprefix $(XPROP_DEMO_DIR)/,$(TOP_FILES)) $(XPROP_BENCH), \
	        $(XPROP_DEMO_DIR)/xprop.log); then \
	    echo "the four-state run passed a register without reset"; exit 1; fi
	@grep 'xprop: page_last ' $(XPROP_DEMO_DIR)/xprop.log
	@grep -q 'xprop: FAIL [1-9][0-9]* unknown' $(XPROP_DEMO_DIR)/xprop.log
	@echo "check-xprop-demo: the run failed on page_last, as it must"

.PHONY: check-scan-lane check-scan-top check-scan-demo check-xprop check-xprop-demo

# ----------------------------------------------------------------------------
# Testbench runs in the four-state simulator
# ----------------------------------------------------------------------------

BENCH_DIR   := $(CHECKS_DIR)/bench
BENCH_FILES := tb/cmp_model_pkg.sv tb/cmp_bench_pkg.sv tb/kotare_cmp_tb.sv
bench_runs   = $(shell python3 -c 'import json, sys; print(" ".join(a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
BENCH_RUNS  := $(call bench_runs,design.json)

# $(call run_bench,DIR,FILES,RUNS,DEFINES) runs the top testbench once for
# each run. A run is named after its plusargs, with commas for spaces, and
# passes only when its last line says so and its summary names the test and
# seed that the plusargs ask for.
define run_bench
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r tests $(1)/tests
	@failed=0; for run in $(3); do \
	    log=$(1)/$${run//[+=]/}.log; \
	    plusargs=$$(echo $$run | tr ',' ' '); \
	    $(call sim_rtl,$(1),kotare_cmp_tb,$(4),$(SIM_CELLS), \
	        $(TOP_MACRO_MODELS) $(2),$$log,$$plusargs +period_ns=1.0) || true; \
	    named="^run $$(echo $$run | sed 's/^+test=\([a-z_]*\),+seed=\([0-9]*\)$$/\1 seed \2/'):"; \
	    if [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	        echo "FAIL  $$run"; tail -n 5 $$log; failed=1; \
	    elif ! grep -q "$$named" $$log; then \
	        echo "FAIL  $$run passed without running the test that it names"; failed=1; \
	    else echo "pass  $$run"; fi; \
	done; exit $$failed
endef

bench: $(SIM_CELLS)
	$(call run_bench,$(BENCH_DIR),$(TOP_FILES) $(BENCH_FILES),$(BENCH_RUNS))

LATENCY_DIR   := $(CHECKS_DIR)/latency
LATENCY_FILES := tb/cmp_model_pkg.sv tb/cmp_bench_pkg.sv tb/cmp_bank_log_pkg.sv \
                 tb/cmp_bank_watch.sv tb/kotare_cmp_latency_tb.sv

check-latency: $(SIM_CELLS)
	@rm -rf $(LATENCY_DIR)
	@mkdir -p $(LATENCY_DIR)
	@cp -r tests $(LATENCY_DIR)/tests
	$(call sim_rtl,$(LATENCY_DIR),kotare_cmp_latency_tb,,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(TOP_FILES) $(LATENCY_FILES),$(LATENCY_DIR)/latency.log,+seed=1 +period_ns=1.0) \
	    || { tail -n 20 $(LATENCY_DIR)/latency.log; exit 1; }
	@grep -i 'latency\|BENCH' $(LATENCY_DIR)/latency.log | tail -n 12
	@[ "$$(grep -v '^\s*$$' $(LATENCY_DIR)/latency.log | tail -n 1)" = "BENCH PASS" ]

# The bound is lowered below the measured latency, and the run must fail.
check-latency-demo: $(SIM_CELLS)
	@rm -rf $(LATENCY_DIR)-demo
	@mkdir -p $(LATENCY_DIR)-demo
	@cp -r tests $(LATENCY_DIR)-demo/tests
	@if $(call sim_rtl,$(LATENCY_DIR)-demo,kotare_cmp_latency_tb,,$(SIM_CELLS), \
	        $(TOP_MACRO_MODELS) $(TOP_FILES) $(LATENCY_FILES),$(LATENCY_DIR)-demo/latency.log, \
	        +seed=1 +period_ns=1.0 +bound=12) \
	        && [ "$$(grep -v '^\s*$$' $(LATENCY_DIR)-demo/latency.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "the latency bench passed a bound of 12 cycles"; exit 1; fi
	@grep 'above 12' $(LATENCY_DIR)-demo/latency.log | head -n 3
	@echo "check-latency-demo: the run failed on a 12-cycle bound, as it must"

.PHONY: bench check-latency check-latency-demo

# ----------------------------------------------------------------------------
# Lane bench
# ----------------------------------------------------------------------------

# The lane bench drives one lane at its ports and checks its link to the
# page merger against the interface specification. The gate watch, bound
# into the lane, checks that the engine and packer clocks stop while their
# groups are idle. A run passes when the simulator ends without an error,
# the bench passes and the watch has checked idle cycles.
LANE_BENCH_DIR   := $(CHECKS_DIR)/lane-bench
LANE_BENCH_FILES := tb/cmp_model_pkg.sv tb/cmp_bench_pkg.sv tb/cmp_gate_watch.sv tb/cmp_lane_tb.sv
LANE_BENCH_SEEDS ?= 1 2 3 21

# $(call lane_bench,DIR,RTL_FILES,SEED) runs the link test in DIR.
lane_bench = $(call sim_rtl,$(1),cmp_lane_tb,,$(SIM_CELLS), \
             $(LANE_MACRO_MODELS) $(2) $(LANE_BENCH_FILES),$(1)/link-$(3).log,+test=link +seed=$(3) +period_ns=1.0)

# $(call lane_bench_verdict,LOG) fails unless the run passed and was watched.
lane_bench_verdict = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) \
                     && grep -q 'gate watch .*: [1-9][0-9]* idle cycles checked, edges while idle: engine 0 0, engine 1 0, packer 0$$' $(1)

bench-lane: $(SIM_CELLS)
	@rm -rf $(LANE_BENCH_DIR)
	@mkdir -p $(LANE_BENCH_DIR)
	@failed=0; for seed in $(LANE_BENCH_SEEDS); do \
	    log=$(LANE_BENCH_DIR)/link-$$seed.log; \
	    if $(call lane_bench,$(LANE_BENCH_DIR),$(LANE_FILES),$$seed) && $(call lane_bench_verdict,$$log); then \
	        echo "pass  link seed $$seed:$$(grep '^run ' $$log | cut -d: -f2 | paste -sd ',')"; \
	    else \
	        echo "FAIL  link seed $$seed"; tail -n 5 $$log; failed=1; \
	    fi; \
	done; exit $$failed

# Each patch breaks one rule that the lane bench checks, and the run must
# fail with the message of that rule.
LANE_DEMO_DIR   := $(CHECKS_DIR)/lane-demo
LANE_DEMO_CASES := packer_gate_open:packer-clock-runs engine_gate_open:engine-0-clock-runs \
                   partial_pending_kept:holds-no-new-bits empty_pair_pending:holds-no-new-bits \
                   partial_wait_short:under-13 partial_wait_long:not-on-the-link

check-lane-demo: $(SIM_CELLS)
	@rm -rf $(LANE_DEMO_DIR)
	@failed=0; for entry in $(LANE_DEMO_CASES); do \
	    name=$${entry%%:*}; says=$$(echo $${entry#*:} | tr '-' ' '); dir=$(LANE_DEMO_DIR)/$$name; \
	    mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	    patch -s -d $$dir -p1 < tests/cases/$$name.patch; \
	    if $(call lane_bench,$$dir,$(addprefix $$dir/,$(LANE_FILES)),1) && $(call lane_bench_verdict,$$dir/link-1.log); then \
	        echo "the lane bench passed $$name"; failed=1; \
	    elif grep -q "$$says" $$dir/link-1.log; then \
	        echo "$$name: $$(grep -m 1 -o "[a-z][^:]*: [^:]*$$says.*" $$dir/link-1.log | cut -c 1-150)"; \
	    else \
	        echo "$$name: the run failed without '$$says'"; tail -n 5 $$dir/link-1.log; failed=1; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "check-lane-demo: every patched lane failed, as it must"

# The twelve runs of the top-level bench again, with the gate watch bound
# into all four lanes.
GATE_BENCH_DIR   := $(CHECKS_DIR)/bench-gates
GATE_BENCH_FILES := tb/cmp_model_pkg.sv tb/cmp_bench_pkg.sv tb/cmp_gate_watch.sv tb/kotare_cmp_tb.sv

bench-gates: $(SIM_CELLS)
	@rm -rf $(GATE_BENCH_DIR)
	@mkdir -p $(GATE_BENCH_DIR)
	@cp -r tests $(GATE_BENCH_DIR)/tests
	@failed=0; for run in $(BENCH_RUNS); do \
	    log=$(GATE_BENCH_DIR)/$${run//[+=]/}.log; \
	    plusargs=$$(echo $$run | tr ',' ' '); \
	    if $(call sim_rtl,$(GATE_BENCH_DIR),kotare_cmp_tb,,$(SIM_CELLS), \
	            $(TOP_MACRO_MODELS) $(TOP_FILES) $(GATE_BENCH_FILES),$$log,$$plusargs +period_ns=1.0) \
	        && grep -q '^BENCH PASS' $$log \
	        && [ "$$(grep -c 'gate watch .*: [1-9][0-9]* idle cycles checked, edges while idle: engine 0 0, engine 1 0, packer 0$$' $$log)" = 4 ]; then \
	        echo "pass  $$run"; \
	    else \
	        echo "FAIL  $$run"; tail -n 6 $$log; failed=1; \
	    fi; \
	done; exit $$failed

.PHONY: bench-lane check-lane-demo bench-gates

# ----------------------------------------------------------------------------
# Formal properties
# ----------------------------------------------------------------------------

# pointer_first_code: the lane bit pointer never fills a page before a code
# has begun in it, for codes of the specification's lengths.
# valid_reset: the reset of the object packer's valid flag changes nothing
# that the lane reads, for resets of at least two cycles.
FORMAL_DIR    := build/formal
FORMAL_PROOFS := pointer_first_code valid_reset

check-formal:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; for proof in $(FORMAL_PROOFS); do \
	    rm -rf $(FORMAL_DIR)/$$proof; \
	    sby -f -d $(FORMAL_DIR)/$$proof tests/formal/$$proof.sby > $(FORMAL_DIR)/$$proof.log 2>&1 || true; \
	    if grep -q 'DONE (PASS' $(FORMAL_DIR)/$$proof.log; then echo "pass  $$proof"; \
	    else echo "FAIL  $$proof"; tail -n 8 $(FORMAL_DIR)/$$proof.log; failed=1; fi; \
	done; exit $$failed

# Each proof must fail once its bound is loosened: object codes of up to
# 226 bits, and resets of one cycle.
FORMAL_DEMOS := pointer_first_code:cmp_pointer_props:s/OBJECT.=.106/OBJECT=226/:full_after_first \
                valid_reset:cmp_valid_reset_props:s/RESET_MIN.=.2/RESET_MIN=1/:flags_alike

check-formal-demo:
	@rm -rf $(FORMAL_DIR)/demo
	@failed=0; for entry in $(FORMAL_DEMOS); do \
	    IFS=: read -r proof props edit says <<< "$$entry"; dir=$(FORMAL_DIR)/demo/$$proof; \
	    mkdir -p $$dir; \
	    sed "$$edit" tests/formal/$$props.sv > $$dir/$$props.sv; \
	    sed "s#tests/formal/$$props.sv#$$dir/$$props.sv#" tests/formal/$$proof.sby > $$dir/$$proof.sby; \
	    if cmp -s tests/formal/$$props.sv $$dir/$$props.sv; then echo "$$proof: the edit changed nothing"; failed=1; continue; fi; \
	    sby -f -d $$dir/run $$dir/$$proof.sby > $$dir/run.log 2>&1 || true; \
	    if grep -q "failed assertion .*$$says" $$dir/run.log; then \
	        echo "$$proof: $$(grep -m 1 'failed assertion' $$dir/run.log | sed 's/^.*summary: *//')"; \
	    else echo "$$proof: the loosened proof did not fail on $$says"; tail -n 5 $$dir/run.log; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "check-formal-demo: every loosened proof failed, as it must"

.PHONY: check-formal check-formal-demo

# ----------------------------------------------------------------------------
# Equivalence of patched lanes
# ----------------------------------------------------------------------------

# Each patch changes the lane in a way that the specification allows no
# input to see. The valid flag patch holds only for resets of the specified
# length, so its check holds every reset for four cycles, and the
# demonstration runs it without the hold and must find the difference. The
# equivalence check finds no register relation for either patch within its
# budget, so both checks end without an answer and the formal properties
# above stand in for them.
EQ_PATCH_DIR := build/eq/patched

$(EQ_PATCH_DIR)/files.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LANE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

eq-patches: $(TECH) $(EQ_PATCH_DIR)/files.txt
	$(EQ_PATCH_RUN) tests/cases/header_first_kept.patch $(EQ_PATCH_DIR)/files.txt $(EQ_PATCH_DIR)/header_first_kept
	$(EQ_PATCH_RUN) tests/cases/packed_valid_no_reset.patch $(EQ_PATCH_DIR)/files.txt $(EQ_PATCH_DIR)/packed_valid_no_reset 4

# The patch script ends with 1 only when a difference was found.
eq-patches-demo: $(TECH) $(EQ_PATCH_DIR)/files.txt
	@status=0; $(EQ_PATCH_RUN) tests/cases/packed_valid_no_reset.patch $(EQ_PATCH_DIR)/files.txt \
	    $(EQ_PATCH_DIR)/packed_valid_short_reset || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eq-patches-demo: ended with $$status, not with a difference"; exit 1; fi
	@echo "eq-patches-demo: the check found the one-cycle reset, as it must"

.PHONY: eq-patches eq-patches-demo
