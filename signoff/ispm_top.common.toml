[[mode]]
name = "func"
sdc = ["constraints/ispm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ispm_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# scan enters after synthesis; chains are checked by the project's scan shift run
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched after the first global placement"

# reset, released by the cluster's reset controller
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# scan ports carry no function in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz: a fifth of the period on each side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "fetch*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
