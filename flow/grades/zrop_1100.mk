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

# A second timing round of the routed ECO. In run 030 the first round's
# electrical repair buffered the scan enable of the replay-buffer gates on
# wire it could not yet see, and five of their SE pins still read 322.9 ps
# of edge at FF after the reroute, against a limit of 320 ps.
ECO_ROUNDS  := 2
