# ----------------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis, layout and sign-off
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = gatesyn $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout stages run the flow's OpenROAD scripts in laypnr. It cannot
# draw, so pictures come from OpenROAD reading the DEF.
LAYOUT_EXE := $(shell command -v laypnr)
VIEW_EXE   := $(shell command -v openroad)

TOOL_VERSIONS = gatesyn --version; laypnr --version; openroad -version

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_RUN = tools/equiv.sh

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

XPROP_RUN = tools/xprop.sh
