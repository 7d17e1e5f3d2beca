# ==========================================================================
# tools.mk: commands and options of the flow's tools
# ==========================================================================

# Eight threads for a run alone, as in CI. Give THREADS=4 to a run that
# shares the machine with others.
THREADS        ?= 8

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH           = gatesyn $(SYNTH_SCRIPT)

# --------------------------------------------------------------------------
# Place and route
# --------------------------------------------------------------------------

# One stage a session. The database of one version is read only by the
# same tool, so each stage also writes DEF for the pictures and sign-off.
PNR             = laypnr -threads $(THREADS) -no_splash -exit -log
export PNR_HOOKS := tools/laypnr_hooks.tcl

# --------------------------------------------------------------------------
# Versions
# --------------------------------------------------------------------------

# Part of every stage's input hash, so a new tool reruns the flow
TOOL_VERSIONS  := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null)
