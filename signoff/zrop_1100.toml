# ============================================================================
# zrop_1100.toml  Sign-off configuration of the 1.1 GHz grade of zrop
# ============================================================================

include = ["signoff/zrop_1100.limits.toml", "signoff/power_sources.toml", "signoff/zrop_block.toml"]
design  = "design_1100.json"

[files]
synth = "build/zrop_1100/1_synth.v"
odb   = "build/zrop_1100/6_final.odb"
gds   = "build/zrop_1100/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each file has its own entry, because a glob over the views folder also
# matches the model SDCs.
[[rebuilt]]
committed = "handoff/zrop_1100/zrop.lef"
built     = "build/zrop_1100/views/zrop.lef"

[[rebuilt]]
committed = "handoff/zrop_1100/zrop_SS.lib"
built     = "build/zrop_1100/views/zrop_SS.lib"

[[rebuilt]]
committed = "handoff/zrop_1100/zrop_TT.lib"
built     = "build/zrop_1100/views/zrop_TT.lib"

[[rebuilt]]
committed = "handoff/zrop_1100/zrop_FF.lib"
built     = "build/zrop_1100/views/zrop_FF.lib"

[[rebuilt]]
committed = "handoff/zrop_1100/zrop_SS_early.lib"
built     = "build/zrop_1100/views/zrop_SS_early.lib"

[[rebuilt]]
committed = "handoff/zrop_1100/zrop_TT_early.lib"
built     = "build/zrop_1100/views/zrop_TT_early.lib"

[[rebuilt]]
committed = "handoff/zrop_1100/zrop_FF_early.lib"
built     = "build/zrop_1100/views/zrop_FF_early.lib"

[[rebuilt]]
committed = "handoff/zrop_1100/zrop_func.sdc"
built     = "build/zrop_1100/views/zrop_func.sdc"

[[rebuilt]]
committed = "handoff/zrop_1100/zrop_shift.sdc"
built     = "build/zrop_1100/views/zrop_shift.sdc"

[[rebuilt]]
committed = "handoff/zrop_1100/zrop_pins.txt"
built     = "build/zrop_1100/views/zrop_pins.txt"
