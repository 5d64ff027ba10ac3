# ============================================================================
# scan_tests.mk
# Scan capture and reset-after-shift simulations of the top
# ============================================================================

# Both tests run on TOP_SCAN_NETLIST and LANE_SCAN_NETLIST with the chain
# targets in TOP_CHAIN_RULES, all three from flow/checks.mk or the caller.
# Flops whose names begin with SCAN_SPARE_PREFIX are left off the chains,
# provided their SE pin is tied low.
SCAN_SPARE_PREFIX ?= spare_
SCAN_TEST_FILES    = $(TOP_MACRO_MODELS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)

# $(call scan_table,DIR) traces the chains of the top and writes the chain
# header and the flop table that the benches include.
scan_table = python3 scripts/scan_flop_table.py --top kotare_cmp \
             --netlist $(TOP_SCAN_NETLIST) --netlist $(LANE_SCAN_NETLIST) \
             --library $(SIM_CELLS) $(addprefix --library ,$(TOP_MACRO_MODELS)) $(TOP_CHAIN_RULES) \
             --spare $(SCAN_SPARE_PREFIX) --header $(1)/scan_chains.svh --table $(1)/scan_flops.svh \
             --report $(1)/chains.rpt > $(1)/trace.log || { tail -n 5 $(1)/trace.log; exit 1; }

# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

# Each run loads every chain, captures one edge of its clock with the other
# clock stopped, and shifts the result out while the next load goes in. The
# D, QN and CLK pins of every chain flop are read through the hierarchy
# around the edge, so the expected state comes from the functional logic
# alone and never from the scan path.
CAPTURE_BENCH  := tb/capture_tb.sv
CAPTURE_DIR    := $(CHECKS_DIR)/capture
CAPTURE_ROUNDS ?= 3
CAPTURE_SEED   ?= 1

# $(call capture_run,DIR,FILES,DOMAIN) runs one domain and leaves DIR/capture-DOMAIN.log.
capture_run = $(call sim_netlist,$(1),capture_tb,,$(SIM_CELLS),$(2) $(CAPTURE_BENCH), \
              $(1)/capture-$(3).log,+domain=$(3) +rounds=$(CAPTURE_ROUNDS) +seed=$(CAPTURE_SEED))

check-capture: $(SIM_CELLS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@rm -rf $(CAPTURE_DIR)
	@mkdir -p $(CAPTURE_DIR)
	@$(call scan_table,$(CAPTURE_DIR))
	@failed=""; for domain in clk hclk; do \
	    log=$(CAPTURE_DIR)/capture-$$domain.log; \
	    $(call capture_run,$(CAPTURE_DIR),$(SCAN_TEST_FILES),$$domain) || true; \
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
	        $(CAPTURE_DEMO_DIR)/kotare_cmp.v,$(CAPTURE_DEMO_DOMAIN)) \
	        && grep -q '^capture: PASS' $(CAPTURE_DEMO_DIR)/capture-$(CAPTURE_DEMO_DOMAIN).log; then \
	    echo "check-capture-demo: FAIL, the capture passed a flop whose SE pin is tied high"; exit 1; fi
	@grep -F '($(CAPTURE_DEMO_FLOP)) shifted out' $(CAPTURE_DEMO_DIR)/capture-$(CAPTURE_DEMO_DOMAIN).log \
	    || { echo 'check-capture-demo: FAIL, the run failed without a mismatch at $(CAPTURE_DEMO_FLOP)'; \
	         tail -n 8 $(CAPTURE_DEMO_DIR)/capture-$(CAPTURE_DEMO_DOMAIN).log; exit 1; }
	@grep 'capture: FAIL' $(CAPTURE_DEMO_DIR)/capture-$(CAPTURE_DEMO_DOMAIN).log
	@echo 'check-capture-demo: the faulty copy failed at $(CAPTURE_DEMO_FLOP), as it must'

# ----------------------------------------------------------------------------
# Resets after a shift
# ----------------------------------------------------------------------------

# Each run shifts random data through every chain, asserts rst_n and
# hresetn for their minimum lengths, makes the first transfer of each port
# just after its release, and checks a burst of traffic against the
# reference model and the registers after it.
RESET_SHIFT_BENCH := tb/reset_shift_tb.sv
RESET_SHIFT_FILES  = $(SCAN_TEST_FILES) tb/cmp_model_pkg.sv tb/cmp_bench_pkg.sv $(RESET_SHIFT_BENCH)
RESET_SHIFT_DIR   := $(CHECKS_DIR)/reset-shift
RESET_SHIFT_SEEDS ?= 1 2 3 4 5 6 7 8

# $(call reset_shift_run,DIR,FILES,SEED,PLUSARGS) leaves DIR/reset-SEED.log.
reset_shift_run = $(call sim_netlist,$(1),reset_shift_tb,,$(SIM_CELLS),$(2),$(1)/reset-$(3).log,+seed=$(3) $(4))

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

# The same run with rst_n alone must fail on the AHB registers. A random
# shift leaves the AHB reset synchronizer asserted in about three loads of
# four, and the AHB domain then clears itself, so the runs without hresetn
# take 24 seeds and at least one must fail on the shifted SCRATCH. A run
# that ends without a verdict fails the demonstration.
RESET_SHIFT_DEMO_DIR   := $(CHECKS_DIR)/reset-shift-demo
RESET_SHIFT_DEMO_SEEDS ?= $(shell seq 1 24)

check-reset-shift-demo: $(SIM_CELLS) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@rm -rf $(RESET_SHIFT_DEMO_DIR)
	@mkdir -p $(RESET_SHIFT_DEMO_DIR)
	@$(call scan_table,$(RESET_SHIFT_DEMO_DIR))
	@caught=""; for seed in $(RESET_SHIFT_DEMO_SEEDS); do \
	    log=$(RESET_SHIFT_DEMO_DIR)/reset-$$seed.log; \
	    $(call reset_shift_run,$(RESET_SHIFT_DEMO_DIR),$(RESET_SHIFT_FILES),$$seed,+core_reset_only) || true; \
	    if ! grep -q 'reset shift: \(PASS\|FAIL\)' $$log; then \
	        echo "check-reset-shift-demo: FAIL, seed $$seed ended without a verdict"; tail -n 8 $$log; exit 1; fi; \
	    if grep -q 'SCRATCH reads [0-9a-f]* in the first transfer, not its reset value' $$log; then \
	        caught="$$caught $$seed"; grep -m 1 'SCRATCH reads' $$log; fi; \
	done; \
	if [ -z "$$caught" ]; then echo "check-reset-shift-demo: FAIL, no run without hresetn kept a shifted SCRATCH"; exit 1; fi; \
	echo "check-reset-shift-demo: without hresetn, seeds$$caught kept the shifted SCRATCH and failed, as they must"

.PHONY: check-capture check-capture-demo check-reset-shift check-reset-shift-demo
