# ============================================================================
# zrop.mk  Settings of the 1.0 GHz grade
# ============================================================================

PERIOD_PS   := 1000
CELL_VTS    := LVT RVT
HANDOFF_DIR := handoff
SLVT_STAGES :=
ECO_ROUNDS  := 1
