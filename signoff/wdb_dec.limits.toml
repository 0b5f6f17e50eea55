# ==============================================================================
# wdb_dec.limits.toml  Decode partition sign-off limits
# ==============================================================================
kind = "block"
kit  = "asap7"

# Planned size 24,000 cells. The size check allows 1.5 times this setting,
# which is twice the plan. Four lanes synthesize to about 36,000 cells, inside
# that bound, so the setting stays.
cells = 32000

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Static IR drop
# 3% at 1.25 times the workload's power is 2.4% at 1x, since static drop is
# linear in current. The drops of the two levels add on VDD_DEC and VSS, so
# the partition takes 1.0% from its M6 pins and the top 1.4% from its bumps.
[limits]
ir_drop_pct = 1.0

# Power at the slow corner
[power]
corner = "SS"

# Layers
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Outline at 52% utilization of the frozen RTL, 1:1.5
[[goal]]
figure = "die_area_um2"
max    = 19000
