# ============================================================================
# zrop.mk  Settings of the 1.0 GHz grade
# ============================================================================

PERIOD_PS   := 1000
CELL_VTS    := LVT RVT
HANDOFF_DIR := handoff
SLVT_STAGES :=

# The routed fixes (flow/route_fix.tcl) are not run: release 1.2's layout
# has no load pin over the slew limit and no V1 cut under the corner rule,
# and the grade keeps that layout byte for byte.
ROUTED_FIX  := 0
