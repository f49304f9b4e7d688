# ============================================================================
# zrop_1100.mk  Settings of the 1.1 GHz grade
# ============================================================================

PERIOD_PS   := 909
CELL_VTS    := LVT RVT SLVT
HANDOFF_DIR := handoff/zrop_1100

# Setup repair may swap cells to SLVT after the tree, at global route and
# in the routed ECO. Placement, the tree, electrical and hold repair stay
# on LVT and RVT.
SLVT_STAGES := repair grt eco

# The routed fixes run after the ECO: far load pins over the slew limit get
# a buffer, and router V1 cuts under the corner rule are routed again.
ROUTED_FIX  := 1
