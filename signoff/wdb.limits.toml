# ==============================================================================
# wdb.limits.toml  Top-level sign-off limits
# ==============================================================================
kind = "block"
kit  = "asap7"

# Planned size 30,000 cells, corrected from the first estimate of 15,000
# after synthesis (34,341 cells at the first synthesis with the standard flop
# map). The size check allows 1.5 times this setting, which is twice the plan.
cells = 40000

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["func", "off"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func", "off", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress AXI4-Stream on clk
# in_tready's 550 ps is the 450 ps input budget mirrored.
[[timing.port]]
name      = "in_*"
modes     = ["func", "off"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.55]

# Column ports on clk
[[timing.port]]
name      = "col_*"
modes     = ["func", "off"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.55]

# Register port on cfg_clk
[[timing.port]]
name      = "reg_*"
modes     = ["func", "off"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads on every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Static IR drop
# 3% at 1.25 times the workload's power is 2.4% at 1x, since static drop is
# linear in current. The drops of the two levels add on VDD_DEC and VSS, so
# the top takes 1.4% from its bumps and the partition 1.0% from its M6 pins.
[limits]
ir_drop_pct = 1.4

# Power at the slow corner
[power]
corner = "SS"

# Layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Sustained decode rate, one symbol per lane per cycle
[[goal]]
figure = "bench_lane_symbols_per_cycle"
min    = 1.0

# Outline: four partitions of 19,000 um2 at most in a row over the south
# band, 10 um channels
[[goal]]
figure = "die_area_um2"
max    = 180000
