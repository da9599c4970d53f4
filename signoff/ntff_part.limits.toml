# ntff_part: the hardened partition (two banks and their lanes)
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# outline at RTL freeze: 1,583.52 x 1,270.08 um, 52% standard-cell utilization
[[goal]]
figure = "die_area_um2"
max = 2011200
