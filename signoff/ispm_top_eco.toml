include = ["signoff/ispm_top.limits.toml", "signoff/ispm_top.common.toml"]
design = "designs/ispm_top_eco.json"

[files]
synth = "build/flow/top/synth/ispm_top.v"
def = "build/flow/top/results/asap7/ispm_top/base/6_final.def"
gds = "build/flow/top_eco/6_final.gds"

[[macro]]
name = "ispm_partition"
lef = "build/flow/partition_eco/views/ispm_partition.lef"
gds = "build/flow/partition_eco/views/ispm_partition.gds"
report = "build/signoff/ispm_partition_eco/report.json"
lib = { slow = "build/flow/partition_eco/views/ispm_partition_WC.lib", typical = "build/flow/partition_eco/views/ispm_partition_TC.lib", fast = "build/flow/partition_eco/views/ispm_partition_BC.lib" }

# The top's database is the signed-off one, which sign-off does not take as
# its own start, so the top is held to the signed-off netlist.
[frozen]
start = "build/flow/top/results/asap7/ispm_top/base/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the ECO changes the partition alone; the top keeps its database and takes the partition's new GDS and views"

# worst wait of a fill write once the arbiter forces its grant
[[goal]]
figure = "bench_worst_fill_wait_cycles"
max = 16
