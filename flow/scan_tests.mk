# ============================================================================
# scan_tests.mk
# Scan capture and reset-after-shift simulations of the top
# ============================================================================

# Both tests run on TOP_SCAN_NETLIST and LANE_SCAN_NETLIST with the chain
# targets in TOP_CHAIN_RULES, all three from flow/checks.mk or the caller.
# Flops whose names begin with SCAN_SPARE_PREFIX are left off the chains,
# provided their SE pin is tied low. The capture test reads each clock
# gate's enable at the cell that drives its ENA net in SCAN_ENABLE_NETLIST,
# by default the top netlist itself. A metal change of a released top sets
# it to that release's netlist, so that a gate moved onto a wrong net by
# the change is found.
SCAN_SPARE_PREFIX   ?= spare_
SCAN_ENABLE_NETLIST ?=
SCAN_TEST_FILES     = $(TOP_MACRO_MODELS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)

# $(call scan_table,DIR[,TOP_NETLIST[,ENABLE_NETLIST]]) traces the chains of
# the top and writes the chain header and the flop and macro tables that the
# benches include.
scan_table = python3 scripts/scan_flop_table.py --top kotare_cmp \
             --netlist $(or $(2),$(TOP_SCAN_NETLIST)) --netlist $(LANE_SCAN_NETLIST) \
             --library $(SIM_CELLS) $(addprefix --library ,$(TOP_MACRO_MODELS)) $(TOP_CHAIN_RULES) \
             --spare $(SCAN_SPARE_PREFIX) $(addprefix --enable-netlist ,$(or $(3),$(SCAN_ENABLE_NETLIST))) \
             --header $(1)/scan_chains.svh --table $(1)/scan_flops.svh \
             --report $(1)/chains.rpt > $(1)/trace.log || { tail -n 5 $(1)/trace.log; exit 1; }

# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

# Each run loads every chain, captures one edge of its clock with the other
# clock stopped, and shifts the result out while the next load goes in. The
# D, SI, QN and CLK pins of every chain flop are read through the hierarchy
# around the edge, so the expected state comes from the functional logic
# alone and never from the scan path. Whether a flop takes the edge follows
# from its clock gate's enable, read at the cell that drives the gate's ENA
# net, and the observed clock pin must agree. A run goes on past
# CAPTURE_ROUNDS until every gate of its domain has been closed and open,
# and stops after a round that fails.
CAPTURE_BENCH      := tb/capture_tb.sv
CAPTURE_DIR        := $(CHECKS_DIR)/capture
CAPTURE_ROUNDS     ?= 24
CAPTURE_MAX_ROUNDS ?= 32
CAPTURE_SEED       ?= 1

# Reset synchronizers and pipelines, loaded released in every second pattern
CAPTURE_RELEASED ?= u_core_reset_sync. u_ahb_reset_sync. u_bridge_ahb.u_core_reset_sync. \
                    u_bridge_core.u_ahb_reset_sync. lane_reset_n[ $(foreach lane,0 1 2 3,u_lane$(lane).rst)

# The benches take a list of name prefixes as one plusarg, comma-separated.
SCAN_COMMA := ,
scan_names  = $(subst $() $(),$(SCAN_COMMA),$(strip $(1)))

# $(call capture_run,DIR,FILES,DOMAIN,SEED,LOG) runs one domain.
capture_run = $(call sim_netlist,$(1),capture_tb,,$(SIM_CELLS),$(2) $(CAPTURE_BENCH),$(5), \
              +domain=$(3) +seed=$(4) +rounds=$(CAPTURE_ROUNDS) +max_rounds=$(CAPTURE_MAX_ROUNDS) \
              '+released=$(call scan_names,$(CAPTURE_RELEASED))')

check-capture: $(SIM_CELLS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@rm -rf $(CAPTURE_DIR)
	@mkdir -p $(CAPTURE_DIR)
	@$(call scan_table,$(CAPTURE_DIR))
	@failed=""; for domain in clk hclk; do \
	    log=$(CAPTURE_DIR)/capture-$$domain.log; \
	    $(call capture_run,$(CAPTURE_DIR),$(SCAN_TEST_FILES),$$domain,$(CAPTURE_SEED),$$log) || true; \
	    grep '^capture: ' $$log | grep -v ': round ' || tail -n 20 $$log; \
	    if [ "$$(grep -c '^capture: PASS' $$log)" != 1 ] || grep -q 'capture: FAIL\|^ERROR\|^FATAL' $$log; then \
	        failed="$$failed $$domain"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-capture: FAIL in the domains:$$failed"; exit 1; fi; \
	echo "check-capture: PASS, both domains capture what one functional edge gives"

# One copy of the top has the SE pin of an hclk flop tied high, so that
# flop takes its scan input at the capture edge. The run uses the tables of
# the good netlist, because the tracer rejects the copy, and must fail on
# that flop. The flop is on no clock gate, and its D and SI pins differ in
# at least one round of the default seed.
CAPTURE_DEMO_DIR    := $(CHECKS_DIR)/capture-demo
CAPTURE_DEMO_FLOP   ?= u_ahb_slave.scratch[13]$$_SDFFE_PP0P_
CAPTURE_DEMO_DOMAIN ?= hclk

check-capture-demo: $(SIM_CELLS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@rm -rf $(CAPTURE_DEMO_DIR)
	@mkdir -p $(CAPTURE_DEMO_DIR)
	@$(call scan_table,$(CAPTURE_DEMO_DIR))
	python3 scripts/scan_fault.py $(TOP_SCAN_NETLIST) $(CAPTURE_DEMO_DIR)/kotare_cmp.v \
	    --enable '$(CAPTURE_DEMO_FLOP)' "1'b1"
	@if $(call capture_run,$(CAPTURE_DEMO_DIR),$(TOP_MACRO_MODELS) $(LANE_SCAN_NETLIST) \
	        $(CAPTURE_DEMO_DIR)/kotare_cmp.v,$(CAPTURE_DEMO_DOMAIN),$(CAPTURE_SEED), \
	        $(CAPTURE_DEMO_DIR)/capture-$(CAPTURE_DEMO_DOMAIN).log) \
	        && grep -q '^capture: PASS' $(CAPTURE_DEMO_DIR)/capture-$(CAPTURE_DEMO_DOMAIN).log; then \
	    echo "check-capture-demo: FAIL, the capture passed a flop whose SE pin is tied high"; exit 1; fi
	@grep -F '($(CAPTURE_DEMO_FLOP)) shifted out' $(CAPTURE_DEMO_DIR)/capture-$(CAPTURE_DEMO_DOMAIN).log \
	    || { echo 'check-capture-demo: FAIL, the run failed without a mismatch at $(CAPTURE_DEMO_FLOP)'; \
	         tail -n 8 $(CAPTURE_DEMO_DIR)/capture-$(CAPTURE_DEMO_DOMAIN).log; exit 1; }
	@grep 'capture: FAIL' $(CAPTURE_DEMO_DIR)/capture-$(CAPTURE_DEMO_DOMAIN).log
	@echo 'check-capture-demo: the faulty copy failed at $(CAPTURE_DEMO_FLOP), as it must'

# $(call capture_fails,DIR,DOMAIN,TEXT,TARGET) runs every demonstration seed
# on DIR/kotare_cmp.v with the tables in DIR, and fails unless each run
# fails with a line that holds TEXT.
CAPTURE_DEMO_SEEDS ?= 1 2 3 4

capture_fails = failed=""; for seed in $(CAPTURE_DEMO_SEEDS); do \
                    log=$(1)/capture-$(2)-$$seed.log; \
                    $(call capture_run,$(1), \
                        $(TOP_MACRO_MODELS) $(LANE_SCAN_NETLIST) $(1)/kotare_cmp.v,$(2),$$seed,$$log) || true; \
                    if grep -q '^capture: PASS' $$log || ! grep -q 'capture: FAIL' $$log; then \
                        echo "$(4): seed $$seed did not fail"; tail -n 4 $$log; failed="$$failed $$seed"; \
                    elif line=$$(grep -F -m 1 '$(3)' $$log); then \
                        echo "seed $$seed: $${line\#capture: }"; \
                    else \
                        echo "$(4): seed $$seed failed without '$(3)'"; tail -n 8 $$log; failed="$$failed $$seed"; \
                    fi; \
                done; \
                if [ -n "$$failed" ]; then echo "$(4): FAIL for seeds:$$failed"; exit 1; fi

# Two copies of the top move the ENA pin of one clock gate, the register
# gate's onto a constant high and link 1's onto link 0's enable net. The
# tracer passes both. Each copy is traced with the good netlist (or
# SCAN_ENABLE_NETLIST) as its enable netlist, as a metal change would be,
# and must fail on every seed with a line naming its gate: the first in
# the idle pattern, where every enable is low, and the second in a round
# where the two links' enables differ.
CAPTURE_GATE_DIR     := $(CHECKS_DIR)/capture-gate-demo
CAPTURE_GATE_HIGH    ?= u_reg_block.u_register_gate.u_icg
CAPTURE_GATE_MOVED   ?= u_page_merger.link[1].u_link_buffer.u_buffer_gate.u_icg
CAPTURE_GATE_FROM    ?= u_page_merger.link[0].u_link_buffer.u_buffer_gate.u_icg
CAPTURE_GATE_ENABLES  = $(or $(SCAN_ENABLE_NETLIST),$(TOP_SCAN_NETLIST))

check-capture-gate-demo: $(SIM_CELLS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@rm -rf $(CAPTURE_GATE_DIR)
	@mkdir -p $(CAPTURE_GATE_DIR)/high $(CAPTURE_GATE_DIR)/moved
	python3 scripts/scan_fault.py $(TOP_SCAN_NETLIST) $(CAPTURE_GATE_DIR)/high/kotare_cmp.v \
	    --connect '$(CAPTURE_GATE_HIGH)' ENA "1'b1"
	python3 scripts/scan_fault.py $(TOP_SCAN_NETLIST) $(CAPTURE_GATE_DIR)/moved/kotare_cmp.v \
	    --connect '$(CAPTURE_GATE_MOVED)' ENA 'ENA:$(CAPTURE_GATE_FROM)'
	@$(call scan_table,$(CAPTURE_GATE_DIR)/high,$(CAPTURE_GATE_DIR)/high/kotare_cmp.v,$(CAPTURE_GATE_ENABLES))
	@$(call scan_table,$(CAPTURE_GATE_DIR)/moved,$(CAPTURE_GATE_DIR)/moved/kotare_cmp.v,$(CAPTURE_GATE_ENABLES))
	@$(call capture_fails,$(CAPTURE_GATE_DIR)/high,clk,gate $(CAPTURE_GATE_HIGH) has enable,check-capture-gate-demo)
	@$(call capture_fails,$(CAPTURE_GATE_DIR)/moved,clk,gate $(CAPTURE_GATE_MOVED) has enable,check-capture-gate-demo)
	@echo "check-capture-gate-demo: both faulty gates failed on seeds $(CAPTURE_DEMO_SEEDS), as they must"

# One copy of the top ties the scan_en pin of lane 2 high, so every flop of
# chains 8 to 11 takes its scan input at the capture edge and every gate of
# the lane stays open. The tracer rejects the copy, and the run uses the
# good netlist's tables. It must fail on every seed.
CAPTURE_LANE_DIR      := $(CHECKS_DIR)/capture-lane-demo
CAPTURE_LANE_INSTANCE ?= u_lane2
CAPTURE_LANE_CHAIN    ?= 8
CAPTURE_LANE_TEXT      = chain $(CAPTURE_LANE_CHAIN) took its scan input

check-capture-lane-demo: $(SIM_CELLS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@rm -rf $(CAPTURE_LANE_DIR)
	@mkdir -p $(CAPTURE_LANE_DIR)
	@$(call scan_table,$(CAPTURE_LANE_DIR))
	python3 scripts/scan_fault.py $(TOP_SCAN_NETLIST) $(CAPTURE_LANE_DIR)/kotare_cmp.v \
	    --connect $(CAPTURE_LANE_INSTANCE) scan_en "1'b1"
	@$(call capture_fails,$(CAPTURE_LANE_DIR),clk,$(CAPTURE_LANE_TEXT),check-capture-lane-demo)
	@echo "check-capture-lane-demo: $(CAPTURE_LANE_INSTANCE) with scan_en high failed on seeds" \
	    "$(CAPTURE_DEMO_SEEDS), as it must"

# ----------------------------------------------------------------------------
# Resets after a shift
# ----------------------------------------------------------------------------

# Each run shifts random data through every chain, asserts rst_n and
# hresetn for their minimum lengths, makes the first transfer of each port
# just after its release, and checks a burst of traffic against the
# reference model and the registers after it. The load is random except for
# the AHB reset synchronizer, which is loaded released, and SCRATCH, which
# is loaded with every bit away from its reset value. A random load leaves
# the synchronizer asserted in about three loads of four, and the AHB
# domain then clears itself, so a missing hresetn would show only now and
# then.
RESET_SHIFT_BENCH     := tb/reset_shift_tb.sv
RESET_SHIFT_FILES      = $(SCAN_TEST_FILES) tb/cmp_model_pkg.sv tb/cmp_bench_pkg.sv $(RESET_SHIFT_BENCH)
RESET_SHIFT_DIR       := $(CHECKS_DIR)/reset-shift
RESET_SHIFT_SEEDS     ?= 1 2 3 4 5 6 7 8
RESET_SHIFT_RELEASED  ?= u_ahb_reset_sync.
RESET_SHIFT_NOT_RESET ?= u_ahb_slave.scratch[

# $(call reset_shift_run,DIR,FILES,SEED,PLUSARGS[,RELEASED]) leaves
# DIR/reset-SEED.log.
reset_shift_run = $(call sim_netlist,$(1),reset_shift_tb,,$(SIM_CELLS),$(2),$(1)/reset-$(3).log,+seed=$(3) \
                  '+released=$(strip $(or $(5),$(RESET_SHIFT_RELEASED)))' '+not_reset=$(RESET_SHIFT_NOT_RESET)' $(4))

check-reset-shift: $(SIM_CELLS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@rm -rf $(RESET_SHIFT_DIR)
	@mkdir -p $(RESET_SHIFT_DIR)
	@$(call scan_table,$(RESET_SHIFT_DIR))
	@failed=""; for seed in $(RESET_SHIFT_SEEDS); do \
	    log=$(RESET_SHIFT_DIR)/reset-$$seed.log; \
	    $(call reset_shift_run,$(RESET_SHIFT_DIR),$(RESET_SHIFT_FILES),$$seed,) || true; \
	    if [ "$$(grep -c '^reset shift: PASS' $$log)" = 1 ] && ! grep -q 'reset shift: FAIL\|^ERROR\|^FATAL' $$log; then \
	        echo "pass  seed $$seed: $$(grep '^reset shift: PASS' $$log | cut -d' ' -f4-)"; \
	    else \
	        echo "FAIL  seed $$seed"; grep 'reset shift: \(error\|FAIL\)\|BENCH FAIL' $$log | head -n 8 || tail -n 8 $$log; \
	        failed="$$failed $$seed"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-reset-shift: FAIL for seeds:$$failed"; exit 1; fi; \
	echo "check-reset-shift: PASS, the block is in its reset state after a shift and both resets"

# The same run with rst_n alone must fail on every seed, with the loaded
# SCRATCH read back in the first transfer. A run that ends without a
# verdict fails the demonstration.
RESET_SHIFT_DEMO_DIR      := $(CHECKS_DIR)/reset-shift-demo
RESET_SHIFT_DEMO_SEEDS    ?= $(shell seq 1 24)
RESET_SHIFT_DEMO_RELEASED ?= $(RESET_SHIFT_RELEASED)

check-reset-shift-hresetn-demo: $(SIM_CELLS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@rm -rf $(RESET_SHIFT_DEMO_DIR)
	@mkdir -p $(RESET_SHIFT_DEMO_DIR)
	@$(call scan_table,$(RESET_SHIFT_DEMO_DIR))
	@missed=""; for seed in $(RESET_SHIFT_DEMO_SEEDS); do \
	    log=$(RESET_SHIFT_DEMO_DIR)/reset-$$seed.log; \
	    $(call reset_shift_run,$(RESET_SHIFT_DEMO_DIR),$(RESET_SHIFT_FILES),$$seed,+core_reset_only, \
	        $(RESET_SHIFT_DEMO_RELEASED)) || true; \
	    if ! grep -q 'reset shift: \(PASS\|FAIL\)' $$log; then \
	        echo "check-reset-shift-hresetn-demo: FAIL, seed $$seed ended without a verdict"; \
	        tail -n 8 $$log; exit 1; fi; \
	    if line=$$(grep -m 1 'SCRATCH reads [0-9a-f]* in the first transfer, not its reset value' $$log); then \
	        echo "seed $$seed: $${line#*: }"; \
	    else \
	        echo "seed $$seed: no failure on SCRATCH"; grep 'reset shift: \(error\|PASS\|FAIL\)' $$log | head -n 4; \
	        missed="$$missed $$seed"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then \
	    echo "check-reset-shift-hresetn-demo: FAIL, seeds$$missed kept no shifted SCRATCH"; exit 1; fi; \
	echo "check-reset-shift-hresetn-demo: without hresetn every seed kept the shifted SCRATCH and failed, as it must"

# Release 1.3's name for the same demonstration
check-reset-shift-demo: check-reset-shift-hresetn-demo

.PHONY: check-capture check-capture-demo check-capture-gate-demo check-capture-lane-demo \
        check-reset-shift check-reset-shift-demo check-reset-shift-hresetn-demo
