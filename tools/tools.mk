# ============================================================================
# tools.mk  commands of synthesis, layout and equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,SDC) with the RTL in SPR_RTL
synthesize = SPR_TOP=spr SPR_SDC=$(2) SPR_THREADS=$(THREADS) \
             gatesyn --run-record $(1)/run.json tools/synth.tcl $(1)

# $(call synthesis_summary,OUT_DIR) prints cells, registers and the estimate
synthesis_summary = grep -h 'FLOW-040' $(1)/synth.log | cut -c1-200

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout,SCRIPT,BUILD_DIR,NETLIST,SDC)
layout = SPR_BUILD=$(2) SPR_NETLIST=$(3) SPR_SDC=$(4) SPR_THREADS=$(THREADS) SPR_LAYOUT_HOOKS=tools/layout_hooks.tcl \
         laypnr -threads $(THREADS) -exit $(1)

# Message of global routing on edges over their adjusted capacity
overflow_message := GRT-9010

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equivalence,NETLIST,HINTS_DIR,WORK_DIR) against the RTL in SPR_RTL
equivalence = THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool_versions = gatesyn --version; laypnr --version; eqcheck --version; poppy --version
