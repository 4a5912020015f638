kind = "block"
kit = "asap7"

# twice the corrected estimate of 10,400, partitions excluded
cells = 21000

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

# fetch ports of the eight cores
[[timing.port]]
name = "fetch*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# fill stream
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the top's share of the 3% per rail; each partition takes 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# eight cores streaming from distinct banks
[[goal]]
figure = "bench_bank_bundles_per_cycle"
min = 8.0

# every core looping in its loop buffer, lowest core
[[goal]]
figure = "bench_loop_bundles_per_cycle"
min = 1.0

# redirect to first bundle through a bank, no conflict
[[goal]]
figure = "bench_redirect_bank_cycles"
max = 9

# redirect to first bundle from a loop buffer
[[goal]]
figure = "bench_redirect_loop_cycles"
max = 3

# die fixed at RTL freeze from the partition outline: 441.828 x 247.590 um
[[goal]]
figure = "die_area_um2"
min = 109390.0
max = 109395.0
