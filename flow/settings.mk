# ----------------------------------------------------------------------------
# settings.mk
# Design settings shared by synthesis and layout
# ----------------------------------------------------------------------------

DESIGN_NAME     = pasilla_ldpc
THREADS         = 8

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The first threshold voltage gives flops and ties. The layout also loads
# SLVT, for the clock tree's buffers alone.
CELL_VT         = RVT LVT
LAYOUT_VT       = RVT LVT SLVT
MACRO_NAMES     = fakeram7_256x256 fakeram7_256x32 fakeram_256x128

# The platform's own list, and DFFHQx4, which has no scan twin. The full
# and half adder cells drive long wires with slews that repair cannot
# mend, so adders are built from gates. Clock gates are ICGx1 alone.
CELL_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* FAx1* HAxp5*

# Once the swap has put the scan flops in, repair may size them.
LAYOUT_DONT_USE = $(filter-out SDF*,$(CELL_DONT_USE)) *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cells and macros fill 58% of the core, which is 2 wide by 3 high. The
# core is the one sized so for the netlist of the RTL freeze (commit
# 7bc63c2), whose outline the limits hold. Later repairs add a few hundred
# cells, and their start utilization is reported against the same core.
CORE_UTILIZATION_PCT = 58
CORE_WIDTH_RATIO     = 2
CORE_HEIGHT_RATIO    = 3
CORE_MARGIN_UM       = 2.16
FROZEN_CORE_UM       = 300.564 450.900

# Region edges in x, from the west edge of the core
FRONT_END_END_UM     = 60
LLR_STORE_END_UM     = 145

# Rows stop this far from a macro, and a row left shorter than the minimum
# beside a macro is removed, since the tap cells skip it. Rows end farther
# above and below a macro than the power grid's halo, so that the first
# rail there still meets the straps.
MACRO_ROW_HALO_X_UM  = 0.5
MACRO_ROW_HALO_Y_UM  = 1.08
MACRO_GRID_HALO_UM   = 0.5
ROW_MIN_WIDTH_UM     = 14

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# Every third M7 track from the third one is kept for the host bus.
RESERVED_LAYER       = M7
RESERVED_FIRST_UM    = 0.144
RESERVED_PITCH_UM    = 0.192
