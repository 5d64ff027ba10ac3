# ============================================================================
# release_1_4_bench.mk
# Release 1.4 testbench runs and counter proof
# ============================================================================

# ----------------------------------------------------------------------------
# Testbench of the release
# ----------------------------------------------------------------------------

# The sign-off list, the run that the saturation test displaced there, and
# the workload run's throughput held to the 1.3 figure. The saturation run
# places its counts by RTL name, so every run here has BENCH_RTL.
R14_BENCH_DIR       := $(CHECKS_DIR)/bench-1.4
R14_BENCH_FILES     := $(addprefix $(R14_SRC)/,$(BENCH_FILES))
R14_BENCH_DISPLACED := +test=backpressure,+seed=3
R14_BENCH_RUNS       = $(call bench_runs,$(R14_DESIGN)) $(R14_BENCH_DISPLACED)
R14_THROUGHPUT      := 8000

bench-1.4: $(SIM_CELLS) $(R14_SRC)/applied
	$(call run_bench,$(R14_BENCH_DIR),$(R14_FILES) $(R14_BENCH_FILES),$(R14_BENCH_RUNS),BENCH_RTL)
	@figure=$$(sed -n 's/^FIGURE objects_per_kcycle \([0-9]*\)$$/\1/p' '$(R14_BENCH_DIR)/testworkload,seed1.log'); \
	if [ -z "$$figure" ] || [ "$$figure" -lt $(R14_THROUGHPUT) ]; then \
	    echo "bench-1.4: the workload run accepts '$$figure' objects per 1000 cycles, below the 1.3 figure of $(R14_THROUGHPUT)"; exit 1; fi; \
	echo "bench-1.4: the workload run accepts $$figure objects per 1000 cycles, as 1.3 does"

# ----------------------------------------------------------------------------
# Faulty copies of the RTL
# ----------------------------------------------------------------------------

# Each faulty copy of the 1.4 RTL, and the 1.3 RTL, must fail the saturation
# run with every message that its fault gives (messages are separated by |).
R14_BENCH_DEMO     := $(CHECKS_DIR)/bench-1.4-demo
R14_SATURATION_RUN := +test=saturation +seed=16 +period_ns=1.0
R14_BENCH_FAULTS   := stall_count_wraps stall_stops_short stall_lane2_wraps stall_limit_kept \
                      stall_cleared_by_ahb_reset

R14_FAULT_SAYS_stall_count_wraps          := while stalled wrapped past the limit
R14_FAULT_SAYS_stall_stops_short          := while stalled stopped one short of the limit
R14_FAULT_SAYS_stall_lane2_wraps          := LANE2_STALLS while stalled wrapped past the limit
R14_FAULT_SAYS_stall_limit_kept           := still at the limit after the core reset
R14_FAULT_SAYS_stall_cleared_by_ahb_reset := left the limit across the AHB reset
R14_FAULT_SAYS_release-1.3                := ID (000) reads 4b430002, expected 4b430003|while stalled wrapped past the limit

# $(call r14_expect_failure,NAME,LOG,TARGET) passes when LOG ends without a
# pass and holds each message of NAME.
define r14_expect_failure
	@if [ "$$(grep -v '^\s*$$' $(2) | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "$(3): $(1) passed the saturation test"; exit 1; fi
	@IFS='|' read -ra says <<< '$(R14_FAULT_SAYS_$(1))'; \
	for say in "$${says[@]}"; do \
	    line=$$(grep -m 1 -F -- "$$say" $(2)) \
	        || { tail -n 5 $(2); echo "$(3): $(1) failed without '$$say'"; exit 1; }; \
	    echo "$(1): $${line#BENCH FAIL }"; \
	done
endef

# $(call r14_bench_fault,NAME,RTL,PATCH)
define r14_bench_fault
	@mkdir -p $(R14_BENCH_DEMO)/$(1)
	@cp -r tests $(R14_BENCH_DEMO)/$(1)/tests
	@cp -r $(2) $(R14_BENCH_DEMO)/$(1)/rtl
	$(if $(3),@patch -d $(R14_BENCH_DEMO)/$(1) -p1 -s < $(3))
	@$(call sim_rtl,$(R14_BENCH_DEMO)/$(1),kotare_cmp_tb,BENCH_RTL,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(subst $(R14_SRC)/rtl/,$(R14_BENCH_DEMO)/$(1)/rtl/,$(R14_FILES)) $(R14_BENCH_FILES), \
	    $(R14_BENCH_DEMO)/$(1)/saturation.log,$(R14_SATURATION_RUN)) || true
	$(call r14_expect_failure,$(1),$(R14_BENCH_DEMO)/$(1)/saturation.log,bench-1.4-demo)

endef

bench-1.4-demo: $(SIM_CELLS) $(R14_SRC)/applied $(R13_SRC)/applied \
                $(foreach fault,$(R14_BENCH_FAULTS),tests/cases/$(fault).patch)
	@rm -rf $(R14_BENCH_DEMO)
	$(foreach fault,$(R14_BENCH_FAULTS),$(call r14_bench_fault,$(fault),$(R14_SRC)/rtl,tests/cases/$(fault).patch))
	$(call r14_bench_fault,release-1.3,$(R13_SRC)/rtl,)
	@echo "bench-1.4-demo: every faulty design failed the saturation test, as it must"

# ----------------------------------------------------------------------------
# Saturation on a final netlist
# ----------------------------------------------------------------------------

# The counts are placed at the D pins of the counter flops, whose paths a
# script takes from the netlist. The lanes are the final lane netlist, as
# for the scan checks. Layouts are not rebuilt from here, so a missing
# netlist stops the target.
R14_NETLIST_FINAL ?= $(R14_FINAL)/kotare_cmp.v
R14_NETLIST_DIR   := $(CHECKS_DIR)/bench-1.4-netlist

# $(call r14_netlist_run,DIR,NETLIST)
define r14_netlist_run
	@for netlist in $(2) $(LANE_SCAN_NETLIST); do \
	    [ -f $$netlist ] || { echo "$$netlist is missing; build its layout first"; exit 1; }; done
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r tests $(1)/tests
	python3 scripts/stall_flops.py --netlist $(2) --out $(1)/stall_flops.svh
	@$(call sim_netlist,$(1),kotare_cmp_tb,BENCH_NETLIST,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(LANE_SCAN_NETLIST) $(2) $(R14_BENCH_FILES),$(1)/saturation.log,$(R14_SATURATION_RUN)) || true
endef

bench-1.4-netlist: $(SIM_CELLS) $(R14_SRC)/applied
	$(call r14_netlist_run,$(R14_NETLIST_DIR),$(R14_NETLIST_FINAL))
	@grep '^saturation: \|^run saturation' $(R14_NETLIST_DIR)/saturation.log || tail -n 5 $(R14_NETLIST_DIR)/saturation.log
	@[ "$$(grep -v '^\s*$$' $(R14_NETLIST_DIR)/saturation.log | tail -n 1)" = "BENCH PASS" ] \
	    || { grep -m 10 'BENCH FAIL' $(R14_NETLIST_DIR)/saturation.log; echo "bench-1.4-netlist: FAIL on $(R14_NETLIST_FINAL)"; exit 1; }
	@echo "bench-1.4-netlist: the counters of $(R14_NETLIST_FINAL) saturate and clear as specified"

# The final 1.3 netlist keeps revision 2 and counters that wrap.
R14_NETLIST_DEMO := $(CHECKS_DIR)/bench-1.4-netlist-demo

bench-1.4-netlist-demo: $(SIM_CELLS) $(R14_SRC)/applied
	$(call r14_netlist_run,$(R14_NETLIST_DEMO),$(R13_FINAL)/kotare_cmp.v)
	$(call r14_expect_failure,release-1.3,$(R14_NETLIST_DEMO)/saturation.log,bench-1.4-netlist-demo)
	@echo "bench-1.4-netlist-demo: the final 1.3 netlist failed the saturation test, as it must"

.PHONY: bench-1.4 bench-1.4-demo bench-1.4-netlist bench-1.4-netlist-demo

# ----------------------------------------------------------------------------
# Formal property of the stall counters
# ----------------------------------------------------------------------------

# The proof reads the 1.4 copy of the register block. Each faulty copy of
# that block, and the 1.3 block, must fail it on one of the named
# assertions (separated by commas). The copy stall_stops_short breaks two
# of them: at 0xFFFFFFFE it holds while stalled ('counted'), and at
# 0xFFFFFFFF it adds one and wraps ('held_at_limit'). Which of the two the
# engine reports first differs from run to run, so either is accepted.
R14_FORMAL_DIR   := $(FORMAL_DIR)/release-1.4
R14_FORMAL_PROOF := stall_saturation
R14_FORMAL_BLOCK := $(R14_SRC)/rtl/cmp_reg_block.sv

formal-1.4: $(R14_SRC)/applied
	@rm -rf $(R14_FORMAL_DIR)/$(R14_FORMAL_PROOF)
	@mkdir -p $(R14_FORMAL_DIR)
	@sby -f -d $(R14_FORMAL_DIR)/$(R14_FORMAL_PROOF) tests/formal/$(R14_FORMAL_PROOF).sby \
	    > $(R14_FORMAL_DIR)/$(R14_FORMAL_PROOF).log 2>&1 || true
	@if grep -q 'DONE (PASS' $(R14_FORMAL_DIR)/$(R14_FORMAL_PROOF).log; then \
	    echo "pass  $(R14_FORMAL_PROOF)"; \
	else echo "FAIL  $(R14_FORMAL_PROOF)"; tail -n 8 $(R14_FORMAL_DIR)/$(R14_FORMAL_PROOF).log; exit 1; fi

R14_FORMAL_DEMO  := $(R14_FORMAL_DIR)/demo
R14_FORMAL_CASES := release-1.3:held_at_limit stall_count_wraps:held_at_limit stall_stops_short:counted,held_at_limit \
                    stall_lane2_wraps:g_lane.2..held_at_limit stall_limit_kept:cleared \
                    stall_cleared_by_ahb_reset:held,counted

formal-1.4-demo: $(R14_SRC)/applied $(R13_SRC)/applied $(foreach fault,$(R14_BENCH_FAULTS),tests/cases/$(fault).patch)
	@rm -rf $(R14_FORMAL_DEMO)
	@failed=0; for entry in $(R14_FORMAL_CASES); do \
	    name=$${entry%%:*}; says=$${entry#*:}; says=$${says//,/\\|}; dir=$(R14_FORMAL_DEMO)/$$name; \
	    mkdir -p $$dir; \
	    if [ $$name = release-1.3 ]; then cp -r $(R13_SRC)/rtl $$dir/rtl; \
	    else cp -r $(R14_SRC)/rtl $$dir/rtl; patch -s -d $$dir -p1 < tests/cases/$$name.patch; fi; \
	    sed "s#$(R14_FORMAL_BLOCK)#$$dir/rtl/cmp_reg_block.sv#" tests/formal/$(R14_FORMAL_PROOF).sby > $$dir/proof.sby; \
	    sby -f -d $$dir/run $$dir/proof.sby > $$dir/run.log 2>&1 || true; \
	    if grep -q "failed assertion .*\($$says\)" $$dir/run.log; then \
	        echo "$$name: $$(grep -m 1 'failed assertion' $$dir/run.log | sed 's/^.*summary: *//')"; \
	    else echo "$$name: the proof did not fail on $$says"; tail -n 5 $$dir/run.log; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "formal-1.4-demo: every faulty register block failed the proof, as it must"

.PHONY: formal-1.4 formal-1.4-demo
