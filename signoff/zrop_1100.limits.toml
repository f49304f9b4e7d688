# ZROP depth-export resolve unit, 1.1 GHz grade: the specification's limits
#
# The grade is the frozen RTL in the frozen outline and pin order with the
# core clock at 1.1 GHz. Port budgets keep the specification's shares of the
# core period (quad 45%, mask 40%, memory 55%); every other limit is the
# 1.0 GHz grade's.

kind  = "block"
kit   = "asap7"
cells = 66700                        # size bar 1.5 x 66,700 = 100,050, twice the estimate of 50,000

[limits]
ir_drop_pct = 3                      # static, VDD and VSS

[routing]
top_layer        = "M7"              # signals and clocks on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
macro_mw.fakeram7_64x256 = 2.0       # each SRAM taken at 2 mW
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64  = 2.0

# Clocks by mode

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in the functional mode, as shares of the core period

[[timing.port]]
name       = ["quad_*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["mask_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["mem_*"]
modes      = ["func"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0
optional   = true

[[timing.port]]
name      = ["*"]
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Port budgets in scan shift

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Outline and pin order of the 1.0 GHz grade: 279.7 x 215.1 um box

[[goal]]
figure = "die_area_um2"
max    = 60170

# Throughput and refit loop at LANES = 8 in cycles, as in the 1.0 GHz grade

[[goal]]
figure = "bench_test_cycles_per_kquad"
max    = 2000

[[goal]]
figure = "bench_rewrite_cycles_per_kquad"
max    = 2000

[[goal]]
figure = "bench_refit_loop_cycles"
max    = 40

# Core clock of the grade, as signed off

[[goal]]
figure = "period_ns"
max    = 0.909
