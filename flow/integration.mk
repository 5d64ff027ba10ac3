# ============================================================================
# integration.mk
# Top-level pin table and the flow kit
# ============================================================================

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

# The table is read from the final DEF as it stands, which is never rebuilt
# here, and is committed with the integration notes. PIN_TABLE_RUN names the
# run that made the DEF.
PIN_TABLE_DEF ?= build/kotare_cmp/final/kotare_cmp.def
PIN_TABLE_RUN ?= R018
PIN_TABLE_RST := doc/integration_pins.rst
PIN_TABLE_CSV := doc/integration_pins.csv

# $(call pin_table,DEF,RST,CSV,SOURCE) writes both tables of one DEF.
pin_table = python3 scripts/pin_table.py --def $(1) --rtl rtl/kotare_cmp.sv --top kotare_cmp \
            --rst $(2) --csv $(3) $(if $(4),--source '$(4)')

pin-table:
	@test -f $(PIN_TABLE_DEF) || { echo "pin-table: no $(PIN_TABLE_DEF)"; exit 1; }
	$(call pin_table,$(PIN_TABLE_DEF),$(PIN_TABLE_RST),$(PIN_TABLE_CSV),the final layout of $(PIN_TABLE_RUN))

# One copy of the DEF loses the page_last pin, and one has hresp moved 1 um
# into the die. The table must fail on both.
PIN_DEMO := build/checks/demo/pins

pin-table-demo:
	@test -f $(PIN_TABLE_DEF) || { echo "pin-table-demo: no $(PIN_TABLE_DEF)"; exit 1; }
	@rm -rf $(PIN_DEMO)
	@mkdir -p $(PIN_DEMO)
	@awk '/^PINS [0-9]+ ;/ { pins = 1; print "PINS", $$2 - 1, ";"; next } \
	     /^END PINS/ { pins = 0 } \
	     pins && /^ *- page_last / { skip = 1 } \
	     skip { if (/;$$/) skip = 0; next } \
	     { print }' $(PIN_TABLE_DEF) > $(PIN_DEMO)/missing.def
	@sed '/^ *- hresp /,/;$$/ s/FIXED ( 42 /FIXED ( 1042 /' $(PIN_TABLE_DEF) > $(PIN_DEMO)/inside.def
	@$(call expect_failure,$(PIN_DEMO)/missing.log, \
	    $(call pin_table,$(PIN_DEMO)/missing.def,$(PIN_DEMO)/missing.rst,$(PIN_DEMO)/missing.csv))
	@$(call expect_message,$(PIN_DEMO)/missing.log,port page_last has no pin in the DEF)
	@grep '^FAIL ' $(PIN_DEMO)/missing.log
	@$(call expect_failure,$(PIN_DEMO)/inside.log, \
	    $(call pin_table,$(PIN_DEMO)/inside.def,$(PIN_DEMO)/inside.rst,$(PIN_DEMO)/inside.csv))
	@$(call expect_message,$(PIN_DEMO)/inside.log,pin hresp does not lie on exactly one die edge)
	@grep '^FAIL ' $(PIN_DEMO)/inside.log
	@echo "pin-table-demo: failed on the missing pin and on the pin inside the die, as it must"

# ----------------------------------------------------------------------------
# Flow kit
# ----------------------------------------------------------------------------

# The settings that a new block starts from: the files that the technology
# set-up generates, its generator and layer table, the settings of every
# stage, and the scripts that fit the layer table. Files keep their paths in
# the repository, and the set-up's output goes to generated/.
FLOW_KIT           := build/handoff/flow
FLOW_KIT_GENERATED := dont_use.txt hold_cells.txt clock_cells.txt cells.tsv tech.tcl tech.mk tech.json \
                      rc_cmp_lane.tcl rc_kotare_cmp.tcl
FLOW_KIT_FILES     := flow/tech/make_tech.tcl flow/tech/layer_rc.csv $(sort $(wildcard flow/config/*.tcl)) \
                      scripts/estimate_layers.tcl scripts/extract_rcx.tcl scripts/check_common.tcl \
                      scripts/fit_layer_rc.py

flow-kit: $(TECH)
	@rm -rf $(FLOW_KIT)
	@mkdir -p $(FLOW_KIT)/generated
	cp $(addprefix $(TECH_DIR)/,$(FLOW_KIT_GENERATED)) $(FLOW_KIT)/generated/
	cp --parents $(FLOW_KIT_FILES) $(FLOW_KIT)/
	python3 scripts/flow_index.py --kit $(FLOW_KIT) --tech $(FLOW_KIT)/generated/tech.json \
	    --stamp $(TECH_DIR)/inputs.sha --out $(FLOW_KIT)/index.rst
	@find $(FLOW_KIT) -type f | sort

.PHONY: pin-table pin-table-demo flow-kit
