# ============================================================================
# zrop.toml  Sign-off configuration of the zrop block
# ============================================================================

include = ["signoff/zrop.limits.toml", "signoff/power_sources.toml", "signoff/zrop_block.toml"]
design  = "design.json"

[files]
synth = "build/zrop/1_synth.v"
odb   = "build/zrop/6_final.odb"
gds   = "build/zrop/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each file has its own entry, because a glob over the views folder also
# matches the model SDCs.
[[rebuilt]]
committed = "handoff/zrop.lef"
built     = "build/zrop/views/zrop.lef"

[[rebuilt]]
committed = "handoff/zrop_SS.lib"
built     = "build/zrop/views/zrop_SS.lib"

[[rebuilt]]
committed = "handoff/zrop_TT.lib"
built     = "build/zrop/views/zrop_TT.lib"

[[rebuilt]]
committed = "handoff/zrop_FF.lib"
built     = "build/zrop/views/zrop_FF.lib"

[[rebuilt]]
committed = "handoff/zrop_SS_early.lib"
built     = "build/zrop/views/zrop_SS_early.lib"

[[rebuilt]]
committed = "handoff/zrop_TT_early.lib"
built     = "build/zrop/views/zrop_TT_early.lib"

[[rebuilt]]
committed = "handoff/zrop_FF_early.lib"
built     = "build/zrop/views/zrop_FF_early.lib"

[[rebuilt]]
committed = "handoff/zrop_func.sdc"
built     = "build/zrop/views/zrop_func.sdc"

[[rebuilt]]
committed = "handoff/zrop_shift.sdc"
built     = "build/zrop/views/zrop_shift.sdc"

[[rebuilt]]
committed = "handoff/zrop_pins.txt"
built     = "build/zrop/views/zrop_pins.txt"
