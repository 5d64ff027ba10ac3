# ============================================================================
# tools.mk
# Tool commands for every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------

# Results do not depend on these counts. They are pinned so that run times
# repeat and other jobs keep their cores.
SYNTH_THREADS ?= 4
PNR_THREADS   ?= 4
SIM_THREADS   ?= 4
EQ_THREADS    ?= 4

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH    = gatesyn
PNR      = env PNR_HOOK=tools/pnr_hook.tcl laypnr -threads $(PNR_THREADS) -exit -no_splash
ECO_HOOK = tools/eco_hook.tcl
SIM      = poppy sim --threads $(SIM_THREADS)
EQ       = eqcheck
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -exit -no_splash

# Versions go into the stage stamps, so a new tool reruns its stages. The
# layout stages also rerun when the timer settings of the hook change.
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -n 1)
PNR_VERSION   := $(shell laypnr --version 2>&1 | head -n 1) $(shell sha256sum tools/pnr_hook.tcl | cut -c1-16)
EQ_VERSION    := $(shell eqcheck --version 2>&1 | head -n 1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Both levels are mapped to the slow corner. SLVT counts as the leakiest
# choice, so synthesis takes it only on paths that RVT and LVT cannot close,
# and the cell report holds it to the cap.
SYNTH_VT     ?= R L SL
SYNTH_EFFORT ?= high
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT)

# Usage: $(SYNTH_RUN) LEVEL FILE_LIST OUT_DIR, with LANE_LIB set for the top.
SYNTH_RUN = SYNTH_VT='$(SYNTH_VT)' SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
            $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQ_BUDGET_S     ?= 3600

# The lane's reset passes its input register and then opens the clock gates,
# so four cycles of rst_n reach every register.
EQ_RESET_CYCLES ?= 4

# Usage: $(EQ_LANE_RUN) NETLIST STAGES FILE_LIST OUT_DIR
EQ_LANE_RUN = EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_RESET_CYCLES=$(EQ_RESET_CYCLES) \
              bash tools/eq_lane.sh
EQ_INPUTS   := tools/eq_lane.sh

# Usage: $(EQ_TOP_RUN) NETLIST STAGES FILE_LIST OUT_DIR
EQ_TOP_RUN = EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_RESET_CYCLES=$(EQ_RESET_CYCLES) \
             bash tools/eq_top.sh

# Usage: $(EQ_PATCH_RUN) PATCH FILE_LIST OUT_DIR [HOLD_CYCLES]
EQ_PATCH_RUN = EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_RESET_CYCLES=$(EQ_RESET_CYCLES) \
               bash tools/eq_patch.sh

# ----------------------------------------------------------------------------
# Simulation checks
# ----------------------------------------------------------------------------

# Each call runs in folder DIR, where the bench finds its generated include,
# and every register starts at X. Netlists run with the specify blocks off,
# so every cell is a zero-delay gate. A run that hangs is ended and fails.
# PLUSARGS reach the bench after the top's name.
# Usage: $(call sim_netlist,DIR,BENCH,DEFINES,CELL_LIBRARY,FILES,LOG,PLUSARGS)
#        $(call sim_rtl,DIR,BENCH,DEFINES,CELL_LIBRARY,FILES,LOG,PLUSARGS)
SIM_SEED      ?= 1
SIM_TIMEOUT_S ?= 900

sim_check   = (cd $(1) && timeout $(SIM_TIMEOUT_S) $(SIM) --seed $(SIM_SEED) \
              --timescale 1ns/1ps $(7) $(addprefix -D,$(3)) -I . -v $(abspath $(4)) $(abspath $(5)) \
              --top $(2) $(8)) > $(6) 2>&1
sim_netlist = $(call sim_check,$(1),$(2),$(3),$(4),$(5),$(6),-nospecify,$(7))
sim_rtl     = $(call sim_check,$(1),$(2),$(3),$(4),$(5),$(6),,$(7))
