# ============================================================================
# release_1_2.mk
# Release 1.2: the top implemented again from the 1.1 function, with 24 scan
# chains, on the 1.0 floorplan
# ============================================================================

R12_LEVEL   := kotare_cmp-1.2
R12_BUILD   := build/$(R12_LEVEL)
R12_SRC     := $(R12_BUILD)/src
R12_SYNTH   := $(R12_BUILD)/synth
R12_PLACE   := $(R12_BUILD)/place
R12_FINAL   := $(R12_BUILD)/final
R12_DESIGN  := designs/kotare_cmp-1.2.json
R12_FILES   := $(call design_files,$(R12_DESIGN))
R12_NETLIST := $(R12_SYNTH)/kotare_cmp.v
R12_VIEWS   := $(R12_FINAL)/kotare_cmp.lef $(R12_FINAL)/kotare_cmp_SS.lib \
               $(R12_FINAL)/kotare_cmp_TT.lib $(R12_FINAL)/kotare_cmp_FF.lib

# The release's scan targets: no chain of the block longer than 1,000 flops,
# and the seven core-domain chains within one flop of each other
# (Release 1.2 Change Plan, section 3).
R12_CORE_CHAINS  := 16-18,20-23
R12_CHAIN_LIMIT  := 1000
R12_CHAIN_RULES  := --chain-clock 0-18=clk --chain-clock 19=hclk --chain-clock 20-23=clk \
                    --chain-through 0-3=u_lane0 --chain-through 4-7=u_lane1 \
                    --chain-through 8-11=u_lane2 --chain-through 12-15=u_lane3 \
                    --max-flops $(R12_CHAIN_LIMIT) --balanced $(R12_CORE_CHAINS)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The respin rules build the release from its patched sources.
r12-sources: $(R12_SRC)/applied

r12-synth: $(R12_NETLIST)

r12-place: $(R12_PLACE)/8_placed.odb

r12-timing: $(R12_PLACE)/reports/timing.rpt

r12-route: $(R12_BUILD)/route/3_detail.odb

r12-layout: $(R12_FINAL)/kotare_cmp.gds

r12-final: r12-layout $(R12_VIEWS)

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed top
# ----------------------------------------------------------------------------

# The placed top against the settings, as for 1.0, and its chains traced
# through the placed netlists against the release's scan targets. The
# lane's chains are traced in its final netlist, which the top places.
R12_FLOORPLAN_DIR := $(CHECKS_DIR)/floorplan-1.2

check-floorplan-1.2: $(R12_PLACE)/8_placed.def $(LANE_FINAL)/cmp_lane.lef $(SIM_CELLS) $(LANE_FINAL)/cmp_lane.v
	$(call check_floorplan,kotare_cmp,$(R12_PLACE)/8_placed.def)
	@rm -rf $(R12_FLOORPLAN_DIR)
	@mkdir -p $(R12_FLOORPLAN_DIR)
	$(call trace_chains,$(R12_FLOORPLAN_DIR),kotare_cmp,$(R12_PLACE)/8_placed.v $(LANE_FINAL)/cmp_lane.v, \
	    $(TOP_MACRO_MODELS),$(R12_CHAIN_RULES))

# The same trace must fail on a copy of the placed netlist in which one flop
# of chain 20 has moved to chain 21 (997 and 999 flops), and on the placed
# 1.0 top, whose core chains hold 2,329 flops.
R12_FLOORPLAN_DEMO := $(R12_FLOORPLAN_DIR)-demo
r12_moved_flops = $$(awk '$$1 == 20 && $$2 == 10 { x = $$3 } $$1 == 20 && $$2 == 9 { s = $$3 } \
                          $$1 == 21 && $$2 == 10 { t = $$3 } END { print x, s, t }' $(1))

check-floorplan-1.2-demo: $(R12_PLACE)/8_placed.v $(TOP_PLACE)/8_placed.v $(SIM_CELLS) $(LANE_FINAL)/cmp_lane.v
	@rm -rf $(R12_FLOORPLAN_DEMO)
	@mkdir -p $(R12_FLOORPLAN_DEMO)/good $(R12_FLOORPLAN_DEMO)/moved $(R12_FLOORPLAN_DEMO)/release-1.0
	$(call trace_chains,$(R12_FLOORPLAN_DEMO)/good,kotare_cmp,$(R12_PLACE)/8_placed.v $(LANE_FINAL)/cmp_lane.v, \
	    $(TOP_MACRO_MODELS),$(R12_CHAIN_RULES) --order $(R12_FLOORPLAN_DEMO)/good/order.txt) \
	    > $(R12_FLOORPLAN_DEMO)/good/trace.log
	python3 scripts/scan_fault.py $(R12_PLACE)/8_placed.v $(R12_FLOORPLAN_DEMO)/moved/kotare_cmp.v \
	    --move $(call r12_moved_flops,$(R12_FLOORPLAN_DEMO)/good/order.txt)
	@if $(call trace_chains,$(R12_FLOORPLAN_DEMO)/moved,kotare_cmp, \
	        $(R12_FLOORPLAN_DEMO)/moved/kotare_cmp.v $(LANE_FINAL)/cmp_lane.v,$(TOP_MACRO_MODELS), \
	        $(R12_CHAIN_RULES)) > $(R12_FLOORPLAN_DEMO)/moved/trace.log; then \
	    echo "check-floorplan-1.2-demo: chains of 997 and 999 flops passed"; exit 1; fi
	@grep '^FAIL' $(R12_FLOORPLAN_DEMO)/moved/trace.log | cut -c 1-120
	@grep -q 'not within one flop' $(R12_FLOORPLAN_DEMO)/moved/trace.log
	@if $(call trace_chains,$(R12_FLOORPLAN_DEMO)/release-1.0,kotare_cmp, \
	        $(TOP_PLACE)/8_placed.v $(LANE_FINAL)/cmp_lane.v,$(TOP_MACRO_MODELS), \
	        $(TOP_CHAIN_RULES) --max-flops $(R12_CHAIN_LIMIT)) \
	        > $(R12_FLOORPLAN_DEMO)/release-1.0/trace.log; then \
	    echo "check-floorplan-1.2-demo: the 1.0 chains passed"; exit 1; fi
	@grep '^FAIL' $(R12_FLOORPLAN_DEMO)/release-1.0/trace.log | cut -c 1-120
	@grep -q 'more than $(R12_CHAIN_LIMIT)' $(R12_FLOORPLAN_DEMO)/release-1.0/trace.log
	@echo "check-floorplan-1.2-demo: the moved flop and the 1.0 chains failed, as they must"

.PHONY: r12-sources r12-synth r12-place r12-timing r12-route r12-layout r12-final \
        check-floorplan-1.2 check-floorplan-1.2-demo

# ----------------------------------------------------------------------------
# Testbench of the release
# ----------------------------------------------------------------------------

# The sign-off list, the 1.0 run that the stall test displaced there, and
# the counter wrap, which runs on the RTL alone, as for 1.1.
R12_BENCH_DIR   := $(CHECKS_DIR)/bench-1.2
R12_BENCH_FILES := $(addprefix $(R12_SRC)/,$(BENCH_FILES))
R12_BENCH_RUNS   = $(call bench_runs,$(R12_DESIGN)) +test=mixed,+seed=11 +test=stalls_wrap,+seed=15

bench-1.2: $(SIM_CELLS) $(R12_SRC)/applied
	$(call run_bench,$(R12_BENCH_DIR),$(R12_FILES) $(R12_BENCH_FILES),$(R12_BENCH_RUNS),BENCH_RTL)

# A copy of the 1.2 RTL with scan_out[21] tied high must fail the scan
# output check, and the 1.1 RTL, whose scan ports are 20 bits wide, the width
# check.
R12_BENCH_DEMO     := $(CHECKS_DIR)/bench-1.2-demo
R12_BENCH_DEMO_RUN := +test=registers +seed=7 +period_ns=1.0

# $(call r12_bench_fault,NAME,RTL,EDIT,MESSAGE)
define r12_bench_fault
	@mkdir -p $(R12_BENCH_DEMO)/$(1)
	@cp -r tests $(R12_BENCH_DEMO)/$(1)/tests
	@cp -r $(2) $(R12_BENCH_DEMO)/$(1)/rtl
	$(if $(3),sed -i $(3) $(R12_BENCH_DEMO)/$(1)/rtl/kotare_cmp.sv)
	@$(call sim_rtl,$(R12_BENCH_DEMO)/$(1),kotare_cmp_tb,BENCH_RTL,$(SIM_CELLS), \
	    $(TOP_MACRO_MODELS) $(subst $(R12_SRC)/rtl/,$(R12_BENCH_DEMO)/$(1)/rtl/,$(R12_FILES)) $(R12_BENCH_FILES), \
	    $(R12_BENCH_DEMO)/$(1)/registers.log,$(R12_BENCH_DEMO_RUN)) || true
	@if [ "$$(grep -v '^\s*$$' $(R12_BENCH_DEMO)/$(1)/registers.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench-1.2-demo: $(1) passed"; exit 1; fi
	@grep -m 1 -F -- '$(4)' $(R12_BENCH_DEMO)/$(1)/registers.log \
	    || { tail -n 5 $(R12_BENCH_DEMO)/$(1)/registers.log; echo "bench-1.2-demo: $(1) failed otherwise"; exit 1; }

endef

bench-1.2-demo: $(SIM_CELLS) $(R12_SRC)/applied $(ECO_SRC)/applied
	@rm -rf $(R12_BENCH_DEMO)
	$(call r12_bench_fault,scan_out_high,$(R12_SRC)/rtl,"s/assign scan_out = '0;/assign scan_out = 24'h20_0000;/", \
	    scan_out is 001000000000000000000000 with scan_en low)
	$(call r12_bench_fault,release-1.1,$(ECO_SRC)/rtl,,the design has 20 scan inputs and 20 scan outputs)
	@echo "bench-1.2-demo: both faulty designs failed, as they must"

.PHONY: bench-1.2 bench-1.2-demo

# ----------------------------------------------------------------------------
# Sign-off and checks of the 1.2 top
# ----------------------------------------------------------------------------

r12-signoff-timing: $(R12_FINAL)/kotare_cmp.def $(R12_FINAL)/kotare_cmp.gds
	$(SIGNOFF) run signoff/kotare_cmp-1.2.toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks \
	    --out build/signoff-1.2-timing

r12-signoff: $(R12_FINAL)/kotare_cmp.def $(R12_FINAL)/kotare_cmp.gds
	$(SIGNOFF) run signoff/kotare_cmp-1.2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Early sign-off on the synthesized 1.2 netlist, as CI runs it.
r12-early: $(R12_NETLIST)
	$(SIGNOFF) run signoff/kotare_cmp-1.2.toml -j $(SIGNOFF_JOBS) --early $(R12_NETLIST) \
	    --out build/signoff-early-$(R12_LEVEL)

# The project's checks run again on the 1.2 top, with its own folders, its
# testbench copies and its chain targets, and the scan demonstration on its
# final netlist.
R12_CHECKS_DIR := build/checks-1.2
R12_CHECK_VARIABLES := CHECKS_DIR=$(R12_CHECKS_DIR) LEVEL_DIR_top=$(R12_BUILD) \
                       TOP_SCAN_NETLIST=$(R12_FINAL)/kotare_cmp.v TOP_CHAIN_RULES="$(R12_CHAIN_RULES)" \
                       XPROP_TOP_FILES="$(R12_FILES)" XPROP_BENCH=$(R12_SRC)/tb/xprop_tb.sv \
                       SCAN_BENCH=$(R12_SRC)/tb/scan_shift_tb.sv TOP_FINAL_VIEWS="$(R12_VIEWS)" \
                       SIGNOFF_RUNS_kotare_cmp="build/signoff/$(R12_LEVEL) build/signoff-1.2-timing"
R12_CHECKS := check-scan-top check-scan-demo check-xprop check-margins-top check-vt-top check-cells-top \
              check-utilization-top check-clock-top check-rc-top check-correlation-top check-flat \
              check-model-top check-floorplan-1.2 check-floorplan-1.2-demo report-bank-path

r12-checks: r12-final $(R12_PLACE)/reports/timing.rpt
	@failed=""; \
	for check in $(R12_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(R12_CHECK_VARIABLES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "r12-checks: failed:$$failed"; exit 1; fi; \
	echo "r12-checks: every check passed"

# The worst page reader path into each bank's write data, with its hold
# buffers and clock arrivals, on the final layouts of 1.0 and 1.2 and the
# flow's own extraction.
bank_path = BANK_DB=$(1)/kotare_cmp.odb BANK_SPEF=$(1)/kotare_cmp.spef BANK_SDC=constraints/kotare_cmp.func.sdc \
            BANK_PARTITION_LIB=$(LANE_FINAL)/cmp_lane_SS.lib BANK_OUT=$(2)/kotare_cmp.tsv \
            $(PNR) scripts/bank_path.tcl > $(2)/bank_path.log 2>&1 || { tail -n 20 $(2)/bank_path.log; exit 1; }

report-bank-path: $(TOP_FINAL)/kotare_cmp.odb $(R12_FINAL)/kotare_cmp.odb $(LANE_FINAL_VIEWS)
	@mkdir -p $(R12_CHECKS_DIR)/bank/release-1.0 $(R12_CHECKS_DIR)/bank/release-1.2
	@$(call bank_path,$(TOP_FINAL),$(R12_CHECKS_DIR)/bank/release-1.0)
	@$(call bank_path,$(R12_FINAL),$(R12_CHECKS_DIR)/bank/release-1.2)
	@for release in 1.0 1.2; do echo "release $$release"; \
	    sed '1d' $(R12_CHECKS_DIR)/bank/release-$$release/kotare_cmp.tsv | cut -f 1,3-6 | column -t; done

.PHONY: r12-signoff-timing r12-signoff r12-early r12-checks report-bank-path

# ----------------------------------------------------------------------------
# Equivalence of the 1.2 top
# ----------------------------------------------------------------------------

# The final netlist against the 1.2 RTL, and once a copy of it whose
# hrdata[0] and hrdata[1] drivers are swapped, which must show a difference.
R12_EQ_DIR := build/eq/$(R12_LEVEL)

$(R12_EQ_DIR)/files.txt: $(R12_SRC)/applied
	@mkdir -p $(@D)
	printf '%s\n' $(R12_FILES) > $@

eq-1.2: $(TECH) $(R12_EQ_DIR)/files.txt $(R12_FINAL)/kotare_cmp.v
	$(EQ_TOP_RUN) $(R12_FINAL)/kotare_cmp.v $(R12_SYNTH)/stages $(R12_EQ_DIR)/files.txt $(R12_EQ_DIR)/final

eq-1.2-demo: $(TECH) $(R12_EQ_DIR)/files.txt $(R12_FINAL)/kotare_cmp.v
	@mkdir -p $(R12_EQ_DIR)/swapped
	python3 scripts/swap_drivers.py $(R12_FINAL)/kotare_cmp.v $(R12_EQ_DIR)/swapped/kotare_cmp.v 'hrdata[0]' 'hrdata[1]'
	@status=0; $(EQ_TOP_RUN) $(R12_EQ_DIR)/swapped/kotare_cmp.v $(R12_SYNTH)/stages $(R12_EQ_DIR)/files.txt \
	    $(R12_EQ_DIR)/swapped/eq || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eq-1.2-demo: ended with $$status, not with a difference"; exit 1; fi
	@echo "eq-1.2-demo: the netlist with swapped read-data drivers differs from the 1.2 RTL, as it must"

.PHONY: eq-1.2 eq-1.2-demo

# ----------------------------------------------------------------------------
# Hand-off, pin table and pictures
# ----------------------------------------------------------------------------

# The 1.2 top's views go beside those of 1.0 and 1.1, with both modes'
# constraints resolved on its own database.
R12_HANDOFF := $(HANDOFF)/$(R12_LEVEL)

handoff-$(R12_LEVEL): r12-final
	@rm -rf $(R12_HANDOFF)
	@mkdir -p $(R12_HANDOFF)/logs
	cp $(addprefix $(R12_FINAL)/,kotare_cmp.gds kotare_cmp.v kotare_cmp.spef) $(R12_VIEWS) $(R12_HANDOFF)/
	@$(foreach mode,func shift,echo "handoff: $(R12_LEVEL) $(mode) constraints"; \
	    DESIGN=kotare_cmp LEVEL_DIR=$(R12_BUILD) SDC=constraints/kotare_cmp.func.sdc MODE=$(mode) \
	    HANDOFF_SDC=$(R12_HANDOFF)/kotare_cmp.$(mode).sdc \
	    $(PNR) flow/handoff_sdc.tcl > $(R12_HANDOFF)/logs/sdc_$(mode).log 2>&1 \
	    || { tail -n 20 $(R12_HANDOFF)/logs/sdc_$(mode).log; exit 1; };)
	@ls $(R12_HANDOFF)

handoff: handoff-$(R12_LEVEL)

# The pin table of the 1.2 top, committed beside 1.0's.
R12_PIN_TABLE_RUN ?= R021
R12_PIN_TABLE_RST := doc/integration_pins-1.2.rst
R12_PIN_TABLE_CSV := doc/integration_pins-1.2.csv

pin-table-1.2: $(R12_SRC)/applied
	@test -f $(R12_FINAL)/kotare_cmp.def || { echo "pin-table-1.2: no $(R12_FINAL)/kotare_cmp.def"; exit 1; }
	python3 scripts/pin_table.py --def $(R12_FINAL)/kotare_cmp.def --rtl $(R12_SRC)/rtl/kotare_cmp.sv \
	    --top kotare_cmp --rst $(R12_PIN_TABLE_RST) --csv $(R12_PIN_TABLE_CSV) \
	    --source 'the final layout of $(R12_PIN_TABLE_RUN)'

$(PICTURES)/$(R12_LEVEL)_routed.png: $(R12_FINAL)/kotare_cmp.def $(LANE_FINAL)/cmp_lane.lef \
        scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DESIGN=kotare_cmp PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_kotare_cmp) \
	    $(OPENROAD) scripts/layout_picture.tcl \
	    > $(@D)/$(R12_LEVEL)_routed.log 2>&1 || { tail -n 20 $(@D)/$(R12_LEVEL)_routed.log; exit 1; }

DOC_IMAGE_WIDTH_$(R12_LEVEL) = 1200

r12-doc-images: doc/images/$(R12_LEVEL)_routed.png

.PHONY: handoff-$(R12_LEVEL) pin-table-1.2 r12-doc-images

PHYSICAL_TARGETS += r12-final
