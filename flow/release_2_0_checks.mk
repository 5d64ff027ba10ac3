# ============================================================================
# release_2_0_checks.mk
# Release 2.0 checks of both levels and their pins
# ============================================================================

R20_CHECKS_DIR := build/checks-2.0

# Chains, spares and pins are those of 1.3, so that 2.0 drops into its place.
# A full load must stay within 999 shift cycles, as the integration notes
# give the test time of 1.2 to 1.4.
R20_CHAIN_LIMIT := 999
R20_CHAIN_RULES := --chain-clock 0-18=clk --chain-clock 19=hclk --chain-clock 20-23=clk \
                   --chain-through 0-3=u_lane0 --chain-through 4-7=u_lane1 \
                   --chain-through 8-11=u_lane2 --chain-through 12-15=u_lane3 \
                   --max-flops $(R20_CHAIN_LIMIT) --balanced $(R12_CORE_CHAINS) --spare spare_

R20_LANE_LIMITS := signoff/$(R20_LANE).limits.toml
R20_TOP_LIMITS  := signoff/$(R20_TOP).limits.toml

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ----------------------------------------------------------------------------

# The placed 2.0 lane against the lane settings, and the placed 2.0 top on
# the routed 2.0 lane's abstract, with its chains traced through the placed
# top and the final 2.0 lane.
R20_FLOORPLAN_DIR := $(R20_CHECKS_DIR)/floorplan-2.0

check-floorplan-lane-2.0: $(R20_LANE_PLACE)/8_placed.def
	CHECK_LIMITS=$(R20_LANE_LIMITS) $(call check_floorplan,cmp_lane,$(R20_LANE_PLACE)/8_placed.def)

check-floorplan-2.0: $(R20_TOP_PLACE)/8_placed.def $(R20_LANE_FINAL)/cmp_lane.lef $(SIM_CELLS) $(R20_LANE_FINAL)/cmp_lane.v
	CHECK_LANE_VIEWS=$(R20_LANE_FINAL) CHECK_LIMITS=$(R20_TOP_LIMITS) \
	    $(call check_floorplan,kotare_cmp,$(R20_TOP_PLACE)/8_placed.def)
	@rm -rf $(R20_FLOORPLAN_DIR)
	@mkdir -p $(R20_FLOORPLAN_DIR)
	$(call trace_chains,$(R20_FLOORPLAN_DIR),kotare_cmp,$(R20_TOP_PLACE)/8_placed.v $(R20_LANE_FINAL)/cmp_lane.v, \
	    $(TOP_MACRO_MODELS),$(R20_CHAIN_RULES))

# The same trace must fail on a copy of the placed netlist in which one flop
# of another core chain has moved into the longest, and on the placed 1.0
# top, whose core chains hold over 2,000 flops.
R20_FLOORPLAN_DEMO  := $(R20_FLOORPLAN_DIR)-demo
R20_CORE_CHAIN_LIST := 16 17 18 20 21 22 23

# $(call r20_moved_flops,ORDER) names the moved flop, the flop after it and
# the flop of the longest core chain that it goes ahead of.
r20_moved_flops = $$(awk -v chains='$(R20_CORE_CHAIN_LIST)' \
                      'BEGIN { split(chains, list, " "); for (i in list) core[list[i]] = 1 } \
                       $$1 in core { count[$$1]++; flop[$$1, $$2] = $$3 } \
                       END { for (c in count) if (longest == "" || count[c] > count[longest]) longest = c; \
                             for (c in count) if (c != longest && (donor == "" || count[c] > count[donor])) donor = c; \
                             print flop[donor, 10], flop[donor, 9], flop[longest, 10] }' $(1))

check-floorplan-2.0-demo: $(R20_TOP_PLACE)/8_placed.v $(SIM_CELLS) $(R20_LANE_FINAL)/cmp_lane.v \
                          $(TOP_PLACE)/8_placed.v $(LANE_FINAL)/cmp_lane.v
	@rm -rf $(R20_FLOORPLAN_DEMO)
	@mkdir -p $(R20_FLOORPLAN_DEMO)/good $(R20_FLOORPLAN_DEMO)/moved $(R20_FLOORPLAN_DEMO)/release-1.0
	$(call trace_chains,$(R20_FLOORPLAN_DEMO)/good,kotare_cmp,$(R20_TOP_PLACE)/8_placed.v $(R20_LANE_FINAL)/cmp_lane.v, \
	    $(TOP_MACRO_MODELS),$(R20_CHAIN_RULES) --order $(R20_FLOORPLAN_DEMO)/good/order.txt) \
	    > $(R20_FLOORPLAN_DEMO)/good/trace.log
	python3 scripts/scan_fault.py $(R20_TOP_PLACE)/8_placed.v $(R20_FLOORPLAN_DEMO)/moved/kotare_cmp.v \
	    --move $(call r20_moved_flops,$(R20_FLOORPLAN_DEMO)/good/order.txt)
	@if $(call trace_chains,$(R20_FLOORPLAN_DEMO)/moved,kotare_cmp, \
	        $(R20_FLOORPLAN_DEMO)/moved/kotare_cmp.v $(R20_LANE_FINAL)/cmp_lane.v,$(TOP_MACRO_MODELS), \
	        $(R20_CHAIN_RULES)) > $(R20_FLOORPLAN_DEMO)/moved/trace.log; then \
	    echo "check-floorplan-2.0-demo: the longest chain with one flop more passed"; exit 1; fi
	@grep '^FAIL' $(R20_FLOORPLAN_DEMO)/moved/trace.log | cut -c 1-120
	@grep -q 'not within one flop\|more than $(R20_CHAIN_LIMIT)' $(R20_FLOORPLAN_DEMO)/moved/trace.log
	@if $(call trace_chains,$(R20_FLOORPLAN_DEMO)/release-1.0,kotare_cmp, \
	        $(TOP_PLACE)/8_placed.v $(LANE_FINAL)/cmp_lane.v,$(TOP_MACRO_MODELS), \
	        $(TOP_CHAIN_RULES) --max-flops $(R20_CHAIN_LIMIT)) \
	        > $(R20_FLOORPLAN_DEMO)/release-1.0/trace.log; then \
	    echo "check-floorplan-2.0-demo: the 1.0 chains passed"; exit 1; fi
	@grep '^FAIL' $(R20_FLOORPLAN_DEMO)/release-1.0/trace.log | cut -c 1-120
	@grep -q 'more than $(R20_CHAIN_LIMIT)' $(R20_FLOORPLAN_DEMO)/release-1.0/trace.log
	@echo "check-floorplan-2.0-demo: the moved flop and the 1.0 chains failed, as they must"

.PHONY: check-floorplan-lane-2.0 check-floorplan-2.0 check-floorplan-2.0-demo

# ----------------------------------------------------------------------------
# Checks of both levels
# ----------------------------------------------------------------------------

# The generic checks on the 2.0 folders, with the 833.3 ps constraints and
# the lane's scan_en views, which the 2.0 top reads. The correlation takes
# the 2.0 sign-off runs of each level.
R20_CHECK_VARIABLES := CHECKS_DIR=$(R20_CHECKS_DIR) LEVEL_DIR_lane=$(R20_LANE_BUILD) LEVEL_DIR_top=$(R20_TOP_BUILD) \
                       LANE_VIEWS_DIR=$(R20_LANE_FINAL) LANE_VIEW_NAME=cmp_lane_scan \
                       CHECK_SDC_lane=$(R20_LANE_SDC) CHECK_SDC_top=$(R20_TOP_SDC) \
                       MARGIN_TIMING_lane=$(R20_LANE_PLACE)/reports/timing.rpt \
                       MARGIN_TIMING_top=$(R20_TOP_PLACE)/reports/timing.rpt \
                       FLAT_LANE_SDC_func=$(R20_LANE_SDC) FLAT_LANE_SDC_shift=$(R20_LANE_SHIFT) \
                       FLAT_TOP_SDC_func=$(R20_TOP_SDC) FLAT_TOP_SDC_shift=$(R20_TOP_SHIFT) \
                       MODEL_VIEWS_lane="$(R20_LANE_VIEWS)" TOP_FINAL_VIEWS="$(R20_TOP_VIEWS)" \
                       SIGNOFF_RUNS_cmp_lane="build/signoff/$(R20_LANE) build/signoff-2.0-lane-timing" \
                       SIGNOFF_RUNS_kotare_cmp="build/signoff/$(R20_TOP) build/signoff-2.0-top-timing" \
                       LANE_SCAN_NETLIST=$(R20_LANE_FINAL)/cmp_lane.v TOP_SCAN_NETLIST=$(R20_TOP_FINAL)/kotare_cmp.v \
                       SCAN_BENCH=$(R20_SRC)/tb/scan_shift_tb.sv

# The top alone has the shift repair stage and spares. The scan benches and
# the reference model are the 2.0 copies. On the 2.0 chain order a random
# load can leave a local AHB write to SCRATCH pending (seed 13), which
# overwrites the loaded SCRATCH before the first read, so the run without
# hresetn also loads that write released.
R20_SPARE_VARIABLES := SPARE_DEF=$(R20_TOP_FINAL)/kotare_cmp.def SPARE_PLAN=$(R20_TOP_PLACE)/spares.tsv \
                       SPARE_MIX=$(R13_SPARE_MIX) SPARE_CLUSTERS=$(R13_SPARE_CLUSTERS) SPARE_RADIUS=$(R13_SPARE_RADIUS)
R20_TOP_CHECK_VARIABLES := $(R20_CHECK_VARIABLES) TOP_CHAIN_RULES="$(R20_CHAIN_RULES)" \
                           XPROP_TOP_FILES="$(R20_TOP_FILES)" XPROP_LANE_FILES="$(R20_LANE_FILES)" \
                           XPROP_BENCH=$(R20_SRC)/tb/xprop_tb.sv \
                           CELLS_SPARE_PLAN=$(R20_TOP_PLACE)/spares.tsv \
                           CELLS_SHIFT_STAGE="2_shift $(R20_TOP_BUILD)/cts/2_shift.def" \
                           CAPTURE_BENCH=$(R20_SRC)/tb/capture_tb.sv RESET_SHIFT_BENCH=$(R20_SRC)/tb/reset_shift_tb.sv \
                           RESET_SHIFT_FILES="$(TOP_MACRO_MODELS) $(R20_LANE_FINAL)/cmp_lane.v \
                               $(R20_TOP_FINAL)/kotare_cmp.v $(R20_SRC)/tb/cmp_model_pkg.sv \
                               $(R20_SRC)/tb/cmp_bench_pkg.sv $(R20_SRC)/tb/reset_shift_tb.sv" \
                           RESET_SHIFT_DEMO_RELEASED='u_ahb_reset_sync.,u_ahb_slave.local_write' \
                           $(R20_SPARE_VARIABLES)

R20_LANE_CHECKS := check-margins-lane check-vt-lane check-cells-lane check-utilization-lane check-clock-lane \
                   check-rc-lane check-correlation-lane check-flat-lane check-model-lane check-scan-lane \
                   check-floorplan-lane-2.0
R20_TOP_CHECKS  := check-scan-top check-scan-demo check-xprop check-margins-top check-vt-top check-cells-top \
                   check-utilization-top check-clock-top check-rc-top check-correlation-top check-flat \
                   check-model-top check-floorplan-2.0 check-floorplan-2.0-demo check-spares check-spares-demo \
                   check-capture check-capture-demo check-reset-shift check-reset-shift-demo \
                   check-pins-2.0 check-pins-2.0-demo

# Every check runs, one at a time, and the target fails if any did.
# $(call r20_run,CHECKS,VARIABLES) runs each check and gives its time.
r20_run = for check in $(1); do \
              start=$$(date +%s); verdict=pass; \
              $(MAKE) --no-print-directory $$check $(2) || { verdict=FAIL; failed="$$failed $$check"; }; \
              echo "r20-checks: $$verdict $$check in $$(( $$(date +%s) - start )) s"; \
          done

r20-checks: r20-final $(R20_LANE_PLACE)/reports/timing.rpt $(R20_TOP_PLACE)/reports/timing.rpt
	@failed=""; \
	$(call r20_run,$(R20_LANE_CHECKS),$(R20_CHECK_VARIABLES)); \
	$(call r20_run,$(R20_TOP_CHECKS),$(R20_TOP_CHECK_VARIABLES)); \
	if [ -n "$$failed" ]; then echo "r20-checks: failed:$$failed"; exit 1; fi; \
	echo "r20-checks: every check passed"

.PHONY: r20-checks

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The 2.0 top against the committed 1.3 pin table and the 1.3 DEF that it
# was generated from, which gives the shapes, and the 2.0 lane against the
# final 1.0 lane. The layouts are read as they stand.
R20_PINS_DIR       := $(R20_CHECKS_DIR)/pins
R20_PIN_TABLE      := $(R13_PIN_TABLE_CSV)
R20_PIN_REFERENCE  := $(R13_FINAL)/kotare_cmp.def
R20_LANE_REFERENCE := $(LANE_FINAL)/cmp_lane.def

# $(call compare_top_pins,DEF) and $(call compare_lane_pins,DEF)
compare_top_pins  = python3 scripts/compare_pins.py --def $(1) --reference $(R20_PIN_REFERENCE) \
                    --table $(R20_PIN_TABLE) --label 'pins $(R20_TOP)'
compare_lane_pins = python3 scripts/compare_pins.py --def $(1) --reference $(R20_LANE_REFERENCE) \
                    --label 'pins $(R20_LANE)'

check-pins-2.0:
	@status=0; \
	$(call compare_top_pins,$(R20_TOP_FINAL)/kotare_cmp.def) || status=1; \
	$(call compare_lane_pins,$(R20_LANE_FINAL)/cmp_lane.def) || status=1; \
	exit $$status

# One copy of each DEF has one pin moved by one track along its edge, and
# each comparison must fail on that pin.
R20_PINS_DEMO      := $(R20_PINS_DIR)-demo
R20_PIN_MOVED      ?= page_valid
R20_LANE_PIN_MOVED ?= lane_valid

# $(call pins_fail,NAME,COMPARISON,PIN)
define pins_fail
	@if $(2) > $(R20_PINS_DEMO)/$(1)/compare.log; then \
	    cat $(R20_PINS_DEMO)/$(1)/compare.log; echo "check-pins-2.0-demo: the $(1) copy passed"; exit 1; fi
	@grep '^DIFF\|FAIL' $(R20_PINS_DEMO)/$(1)/compare.log
	@grep -q '^DIFF .*: $(3): ' $(R20_PINS_DEMO)/$(1)/compare.log \
	    || { echo "check-pins-2.0-demo: the $(1) copy failed without a difference at $(3)"; exit 1; }

endef

check-pins-2.0-demo:
	@rm -rf $(R20_PINS_DEMO)
	@mkdir -p $(R20_PINS_DEMO)/top $(R20_PINS_DEMO)/lane
	python3 scripts/pin_fault.py $(R20_TOP_FINAL)/kotare_cmp.def $(R20_PINS_DEMO)/top/kotare_cmp.def --pin '$(R20_PIN_MOVED)'
	python3 scripts/pin_fault.py $(R20_LANE_FINAL)/cmp_lane.def $(R20_PINS_DEMO)/lane/cmp_lane.def --pin '$(R20_LANE_PIN_MOVED)'
	$(call pins_fail,top,$(call compare_top_pins,$(R20_PINS_DEMO)/top/kotare_cmp.def),$(R20_PIN_MOVED))
	$(call pins_fail,lane,$(call compare_lane_pins,$(R20_PINS_DEMO)/lane/cmp_lane.def),$(R20_LANE_PIN_MOVED))
	@rm -f $(R20_PINS_DEMO)/*/*.def
	@echo "check-pins-2.0-demo: the top with $(R20_PIN_MOVED) and the lane with $(R20_LANE_PIN_MOVED) moved by one track failed, as they must"

.PHONY: check-pins-2.0 check-pins-2.0-demo
