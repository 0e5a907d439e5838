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

# Tree builder options of laypnr. Copies of the clock muxes and gates are
# barred, because a mux copy's scan input would hang on the unbuffered
# scan_clk net. Without -max_skew the repair keeps the tree. A leaf slew of
# 60 ps at the slow corner, against the libraries' own aim of 36 ps, gives
# fewer and larger leaves and takes a level off the tree. The tree is built
# of SLVT cells, about 15% faster than LVT at the slow corner.
CTS_BUFFERS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
              BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
              BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# SLVT inverters cost less a level than buffers at the same load on the
# lane trees (make cts-cell-trial), but every whole tree that the builder
# made with inverters in its list ended later on the route, or did not end
# within 25 minutes with inverters alone (run cts-6). The list is
# therefore that of buffers (CTS_CELLS); the inverters stay named for the
# trial, and the flow handles a tree with inverters (an SRAM clock pin
# under an inverting leaf gets CTS_SRAM_INVERTER).
CTS_INVERTERS = INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL \
                INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL
export CTS_CELLS = $(CTS_BUFFERS)
export CTS_SRAM_INVERTER = INVx13_ASAP7_75t_SL
export CTS_ARGS = -apply_ndr none -no_gate_clones -max_slew 60 -buf_list {$(CTS_CELLS)}

# Wire estimates of the reports on the clock tree stage's database,
# matched to the extracted route (tools/estimate.tcl)
export ESTIMATE_TCL = $(abspath tools/estimate.tcl)

# Trial of the tree builder's cells on the lane clock trees
CELL_TRIAL_SCRIPT = tools/cts_cell_trial.tcl

# Clock tree repair on the routed database: the layout tool's repair for
# two rounds, then the flow's own upsizing (tools/clock_repair.tcl)
CLOCK_REPAIR_SCRIPT = tools/clock_repair.tcl
export CLOCK_REPAIR_ARGS = -rounds 2

# Extraction for the timer alone: laypnr's -for_timing hands the wires to
# the timer without the list of couplings, which the reports and the hold
# ECO do not read.
export EXTRACT_ARGS = -for_timing

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_RUN = tools/equiv.sh

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

XPROP_RUN = tools/xprop.sh
