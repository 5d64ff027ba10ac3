# ============================================================================
# spares.mk
# Spare cell checks and the hand-off spare table
# ============================================================================

# The mix and the cluster count come from the release's plan and have no
# default, so a check without them fails. SPARE_FLAGS=--placed checks a
# layout before its clock tree. SPARE_USED names the spare table of a metal
# change, whose spares the check then holds to its rows and the hand-off
# table marks as used.
SPARE_LEVEL    ?= kotare_cmp-1.3
SPARE_DEF      ?= build/$(SPARE_LEVEL)/final/kotare_cmp.def
SPARE_PLAN     ?= build/$(SPARE_LEVEL)/place/spares.tsv
SPARE_MIX      ?=
SPARE_CLUSTERS ?=
SPARE_RADIUS   ?= 30
SPARE_FLAGS    ?=
SPARE_TABLE    ?= build/handoff/spares.csv
SPARE_USED     ?=

SPARE_DIR      := $(CHECKS_DIR)/spares
SPARE_DEMO_DIR := $(CHECKS_DIR)/spares-demo
SPARE_LEFS     := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

spare_settings = test -n '$(SPARE_MIX)' -a -n '$(SPARE_CLUSTERS)' \
                 || { echo "$@: SPARE_MIX and SPARE_CLUSTERS must be set"; exit 1; }

# $(call check_spares,DEF,DIR) checks the spares of DEF and writes its report
# in DIR.
check_spares = python3 scripts/check_spares.py --def $(1) $(addprefix --lef ,$(SPARE_LEFS)) \
               --plan $(SPARE_PLAN) --mix '$(SPARE_MIX)' --clusters $(SPARE_CLUSTERS) \
               --radius $(SPARE_RADIUS) $(SPARE_FLAGS) --report $(2)/spares.rpt

# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------

check-spares: $(SPARE_DEF) $(SPARE_PLAN) $(SPARE_USED)
	@$(spare_settings)
	@rm -rf $(SPARE_DIR)
	@mkdir -p $(SPARE_DIR)
	@status=0; $(call check_spares,$(SPARE_DEF),$(SPARE_DIR)) $(addprefix --used ,$(SPARE_USED)) \
	    > $(SPARE_DIR)/check.log || status=$$?; \
	    cat $(SPARE_DIR)/check.log; exit $$status

# ----------------------------------------------------------------------------
# Spare check on faulty layouts
# ----------------------------------------------------------------------------

# One copy of the layout has a spare moved by 2 um, and one has a spare
# gate's output on a signal net. The check must fail on each with the miss
# of that fault, which the layout itself must not show.

# $(call spare_fault,NAME,FAULT,LINE)
define spare_fault
	@mkdir -p $(SPARE_DEMO_DIR)/$(1)
	python3 scripts/spare_fault.py $(SPARE_DEF) $(SPARE_DEMO_DIR)/$(1)/kotare_cmp.def $(2)
	@if $(call check_spares,$(SPARE_DEMO_DIR)/$(1)/kotare_cmp.def,$(SPARE_DEMO_DIR)/$(1)) \
	        > $(SPARE_DEMO_DIR)/$(1)/check.log; then \
	    echo "check-spares-demo: the $(1) layout passed"; exit 1; fi
	@grep '^FAIL' $(SPARE_DEMO_DIR)/$(1)/check.log | cut -c 1-160
	@grep -q '^$(3) (1): ' $(SPARE_DEMO_DIR)/$(1)/check.log \
	    || { echo "check-spares-demo: the $(1) layout failed otherwise"; exit 1; }
	@! grep -q '^$(3)' $(SPARE_DEMO_DIR)/base/check.log \
	    || { echo "check-spares-demo: the layout itself shows the miss of $(1)"; exit 1; }

endef

check-spares-demo: $(SPARE_DEF) $(SPARE_PLAN)
	@$(spare_settings)
	@rm -rf $(SPARE_DEMO_DIR)
	@mkdir -p $(SPARE_DEMO_DIR)/base
	$(call check_spares,$(SPARE_DEF),$(SPARE_DEMO_DIR)/base) > $(SPARE_DEMO_DIR)/base/check.log || true
	$(call spare_fault,moved,--move 2,FAIL placement: spares away from their plan)
	$(call spare_fault,joined,--join,FAIL outputs: spare outputs not open)
	@echo "check-spares-demo: the moved spare and the joined output failed, as they must"

# ----------------------------------------------------------------------------
# Hand-off spare table
# ----------------------------------------------------------------------------

spare-table: $(SPARE_DEF) $(SPARE_USED)
	@mkdir -p $(dir $(SPARE_TABLE))
	python3 scripts/spare_table.py --def $(SPARE_DEF) $(addprefix --used ,$(SPARE_USED)) --out $(SPARE_TABLE)

.PHONY: check-spares check-spares-demo spare-table
