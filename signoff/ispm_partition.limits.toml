kind = "block"
kit = "asap7"

# twice the corrected estimate of 8,400 synthesized cells
cells = 17000

[timing]

# functional, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# the partition's share of the 3% per rail; the top takes 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

# outline fixed at RTL freeze from 54% utilization: 101.952 x 90.720 um
[[goal]]
figure = "die_area_um2"
min = 9248.0
max = 9250.0
