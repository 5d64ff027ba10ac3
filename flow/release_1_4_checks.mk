# ============================================================================
# release_1_4_checks.mk
# Release 1.4 mask layer and used spare checks
# ============================================================================

R14_CHECKS_DIR ?= build/checks-1.4

# ----------------------------------------------------------------------------
# Mask layers
# ----------------------------------------------------------------------------

# Every layer of two top GDS files is compared by an exact shape XOR. The
# check fails when a base layer differs, so a metal-only change passes with
# its metal and via layers listed in a report for the hand-off.
MASK_BEFORE  ?= $(R13_FINAL)/kotare_cmp.gds
MASK_AFTER   ?= $(R14_FINAL)/kotare_cmp.gds
MASK_DIR     ?= $(R14_CHECKS_DIR)/mask-layers
MASK_REPORT  ?= $(MASK_DIR)/kotare_cmp.mask_layers.rpt
MASK_TILE    ?= 50
MASK_THREADS ?= 4

# $(call mask_layers,BEFORE,AFTER,REPORT)
mask_layers = $(GDS_PYTHON) scripts/mask_layers.py --before $(1) --after $(2) --lyt $(GDS_TECH) \
              --tile $(MASK_TILE) --threads $(MASK_THREADS) --report $(3)

check-mask-layers: $(MASK_BEFORE) $(MASK_AFTER)
	@mkdir -p $(dir $(MASK_REPORT))
	@$(call mask_layers,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_REPORT))

# ----------------------------------------------------------------------------
# Mask layers on known differences
# ----------------------------------------------------------------------------

# The 1.3 top against itself must show no difference, and against a copy
# with one top M3 shape removed only M3. A copy with one tie cell moved by a
# site, and the 1.2 top, which was placed and routed again for 1.3, must fail
# on their base layers.
MASK_DEMO_BEFORE ?= $(R12_FINAL)/kotare_cmp.gds
MASK_DEMO_AFTER  ?= $(R13_FINAL)/kotare_cmp.gds
MASK_DEMO_DIR    := $(R14_CHECKS_DIR)/mask-layers-demo

# $(call mask_case,NAME,BEFORE,AFTER)
mask_case = $(call mask_layers,$(2),$(3),$(MASK_DEMO_DIR)/$(1).rpt) > $(MASK_DEMO_DIR)/$(1).log

# $(call mask_pass,NAME,AFTER,METAL_LAYERS)
define mask_pass
	@$(call mask_case,$(1),$(MASK_DEMO_AFTER),$(2)) \
	    || { cat $(MASK_DEMO_DIR)/$(1).log; echo "check-mask-layers-demo: the $(1) case failed"; exit 1; }
	@tail -n 1 $(MASK_DEMO_DIR)/$(1).log
	@grep -q '^mask-layers: PASS no base layer differs, $(3) metal and via layers differ' $(MASK_DEMO_DIR)/$(1).log \
	    || { echo "check-mask-layers-demo: the $(1) case passed otherwise"; exit 1; }

endef

# $(call mask_fail,NAME,BEFORE,AFTER,LAYER)
define mask_fail
	@if $(call mask_case,$(1),$(2),$(3)); then \
	    echo "check-mask-layers-demo: the $(1) case passed"; exit 1; fi
	@tail -n 1 $(MASK_DEMO_DIR)/$(1).log | cut -c 1-160
	@grep -q '^mask-layers: FAIL [0-9]* base layers differ: .*$(4)' $(MASK_DEMO_DIR)/$(1).log \
	    || { echo "check-mask-layers-demo: the $(1) case failed otherwise"; exit 1; }

endef

check-mask-layers-demo: $(MASK_DEMO_BEFORE) $(MASK_DEMO_AFTER)
	@rm -rf $(MASK_DEMO_DIR)
	@mkdir -p $(MASK_DEMO_DIR)
	$(call mask_pass,same,$(MASK_DEMO_AFTER),0)
	$(GDS_PYTHON) scripts/mask_fault.py $(MASK_DEMO_AFTER) $(MASK_DEMO_DIR)/metal.gds --drop 30/0
	$(call mask_pass,metal,$(MASK_DEMO_DIR)/metal.gds,1)
	@grep -q '^mask-layers: 30/0 M3 drawing (metal) differs: 1 polygons' $(MASK_DEMO_DIR)/metal.log \
	    || { echo "check-mask-layers-demo: the metal case shows another layer than M3"; exit 1; }
	$(GDS_PYTHON) scripts/mask_fault.py $(MASK_DEMO_AFTER) $(MASK_DEMO_DIR)/moved.gds --move TIELOx1_ASAP7_75t_R
	$(call mask_fail,moved,$(MASK_DEMO_AFTER),$(MASK_DEMO_DIR)/moved.gds,Active drawing 11/0)
	$(call mask_fail,respin,$(MASK_DEMO_BEFORE),$(MASK_DEMO_AFTER),Gate drawing 7/0)
	@rm -f $(MASK_DEMO_DIR)/*.gds
	@echo "check-mask-layers-demo: the 1.3 top matches itself and passes without one M3 shape, and the moved tie cell and the 1.2 top failed on base layers, as they must"

.PHONY: check-mask-layers check-mask-layers-demo

# ----------------------------------------------------------------------------
# Spares of the metal change
# ----------------------------------------------------------------------------

# Cells keep their 1.3 places, so the 1.3 plan, mix and cluster count hold.
R14_SPARE_DEF  ?= $(R14_FINAL)/kotare_cmp.def
R14_SPARE_PLAN ?= $(R13_PLACE)/spares.tsv
R14_SPARE_USED ?= $(R14_TABLE)
R14_SPARE_VARIABLES = SPARE_DEF=$(R14_SPARE_DEF) SPARE_PLAN=$(R14_SPARE_PLAN) SPARE_USED=$(R14_SPARE_USED) \
                      SPARE_MIX=$(R13_SPARE_MIX) SPARE_CLUSTERS=$(R13_SPARE_CLUSTERS) \
                      SPARE_RADIUS=$(R13_SPARE_RADIUS) CHECKS_DIR=$(R14_CHECKS_DIR)

check-spares-1.4: $(R14_SPARE_DEF) $(R14_SPARE_PLAN) $(R14_SPARE_USED)
	@$(MAKE) --no-print-directory check-spares $(R14_SPARE_VARIABLES)

spare-table-1.4: $(R14_SPARE_DEF) $(R14_SPARE_USED)
	@$(MAKE) --no-print-directory spare-table SPARE_DEF=$(R14_SPARE_DEF) SPARE_USED=$(R14_SPARE_USED) \
	    SPARE_TABLE=$(HANDOFF)/$(R14_LEVEL)/kotare_cmp.spares.csv

# ----------------------------------------------------------------------------
# Spares of the metal change on faulty layouts and tables
# ----------------------------------------------------------------------------

# A copy of the 1.3 layout is connected as the example table says, with the
# last new net driving bit 31 of lane 0's stall count, and must pass. The
# unconnected layout, a table with one pin on another net, a copy without
# that load and a table without the tie-high row must each fail with the
# miss of that fault alone.
SPARE14_DEMO_DEF   ?= $(R13_FINAL)/kotare_cmp.def
SPARE14_DEMO_TABLE := tests/cases/spares-1.4-example.tsv
SPARE14_DEMO_LOAD  := eco_lane0_bit31=u_reg_block.lane_stalls[0][31]$$_SDFFE_PP0P_/D
SPARE14_DEMO_DIR   := $(R14_CHECKS_DIR)/spares-1.4-demo
SPARE14_CONNECTED  := $(SPARE14_DEMO_DIR)/connected/kotare_cmp.def

# $(call spare14_case,NAME,DEF,TABLE)
spare14_case = python3 scripts/check_spares.py --def $(2) $(addprefix --lef ,$(SPARE_LEFS)) \
               --plan $(R14_SPARE_PLAN) --mix '$(R13_SPARE_MIX)' --clusters $(R13_SPARE_CLUSTERS) \
               --used $(3) --report $(SPARE14_DEMO_DIR)/$(1)/spares.rpt > $(SPARE14_DEMO_DIR)/$(1)/check.log

# $(call spare14_fault,NAME,DEF,TABLE,LINE), LINE with its count
define spare14_fault
	@mkdir -p $(SPARE14_DEMO_DIR)/$(1)
	@if $(call spare14_case,$(1),$(2),$(3)); then \
	    echo "check-spares-1.4-demo: the $(1) case passed"; exit 1; fi
	@grep '^FAIL' $(SPARE14_DEMO_DIR)/$(1)/check.log | cut -c 1-160
	@grep -q '^$(4): ' $(SPARE14_DEMO_DIR)/$(1)/check.log \
	    || { echo "check-spares-1.4-demo: the $(1) case failed otherwise"; exit 1; }
	@test "$$(grep -c '^FAIL' $(SPARE14_DEMO_DIR)/$(1)/check.log)" = 1 \
	    || { echo "check-spares-1.4-demo: the $(1) case shows other misses too"; exit 1; }

endef

check-spares-1.4-demo: $(SPARE14_DEMO_DEF) $(R14_SPARE_PLAN) $(SPARE14_DEMO_TABLE)
	@rm -rf $(SPARE14_DEMO_DIR)
	@mkdir -p $(SPARE14_DEMO_DIR)/connected $(SPARE14_DEMO_DIR)/no-load
	python3 scripts/spare_fault.py $(SPARE14_DEMO_DEF) $(SPARE14_CONNECTED) \
	    --use $(SPARE14_DEMO_TABLE) --load '$(SPARE14_DEMO_LOAD)'
	@$(call spare14_case,connected,$(SPARE14_CONNECTED),$(SPARE14_DEMO_TABLE)) \
	    || { cat $(SPARE14_DEMO_DIR)/connected/check.log; echo "check-spares-1.4-demo: the connected copy failed"; exit 1; }
	@tail -n 1 $(SPARE14_DEMO_DIR)/connected/check.log
	$(call spare14_fault,tied,$(SPARE14_DEMO_DEF),$(SPARE14_DEMO_TABLE),FAIL used: spares in the table that the layout leaves tied (3))
	sed 's/B1=_14403_/B1=_00223_/' $(SPARE14_DEMO_TABLE) > $(SPARE14_DEMO_DIR)/other-net.tsv
	$(call spare14_fault,other-net,$(SPARE14_CONNECTED),$(SPARE14_DEMO_DIR)/other-net.tsv,FAIL used: used spare pins on other nets than in the table (1))
	python3 scripts/spare_fault.py $(SPARE14_DEMO_DEF) $(SPARE14_DEMO_DIR)/no-load/kotare_cmp.def \
	    --use $(SPARE14_DEMO_TABLE)
	$(call spare14_fault,no-load,$(SPARE14_DEMO_DIR)/no-load/kotare_cmp.def,$(SPARE14_DEMO_TABLE),FAIL used: used spare outputs without a load (1))
	grep -v '^spare_06_24' $(SPARE14_DEMO_TABLE) > $(SPARE14_DEMO_DIR)/unlisted.tsv
	$(call spare14_fault,unlisted,$(SPARE14_CONNECTED),$(SPARE14_DEMO_DIR)/unlisted.tsv,FAIL outputs: spare outputs not open (1))
	@rm -f $(SPARE14_DEMO_DIR)/*/kotare_cmp.def
	@echo "check-spares-1.4-demo: the connected copy passed, and the tied layout, the pin on another net, the missing load and the unlisted spare failed, as they must"

.PHONY: check-spares-1.4 spare-table-1.4 check-spares-1.4-demo
