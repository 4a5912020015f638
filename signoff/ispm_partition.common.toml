[[mode]]
name = "func"
sdc = ["constraints/ispm_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ispm_partition.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# scan enters after synthesis; chains are checked by the project's scan shift run
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# bundle addresses hold no byte offset
[[allow]]
what = "unread_input"
names = ["fetch_redirect_target[0]", "fetch_redirect_target[1]", "fetch_redirect_target[2]", "fetch_redirect_target[3]"]
reason = "bits 3 to 0 of a redirect target are ignored (the interface specification, section Ports of ispm_top)"

# partition budgets, counted from the mean clock arrival inside the partition
# and derived from the routed top's share of each crossing (make budgets)

# fetch port: the top's 420 and 345 ps, its wire and buffers to the die edge, and the offset between the two means
[[timing.port]]
name = "fetch_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# return crossbar
[[timing.port]]
name = "rsp_out_*"
output_ns = [0.0, 0.775]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_in_*"
input_ns = [0.0, 0.325]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# request crossbar
[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.675]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# fill and credit
[[timing.port]]
name = "fill_in_*"
input_ns = [0.0, 0.525]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_credit_return"
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# configuration and reset
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.275]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports, which carry nothing in functional mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
