include = ["signoff/ispm_top.limits.toml", "signoff/ispm_top.common.toml"]
design = "designs/ispm_top.json"

[files]
synth = "build/flow/top/synth/ispm_top.v"
def = "build/flow/top/results/asap7/ispm_top/base/6_final.def"
gds = "build/flow/top/results/asap7/ispm_top/base/6_final.gds"

[[macro]]
name = "ispm_partition"
lef = "build/flow/partition/views/ispm_partition.lef"
gds = "build/flow/partition/views/ispm_partition.gds"
lib = { slow = "build/flow/partition/views/ispm_partition_WC.lib", typical = "build/flow/partition/views/ispm_partition_TC.lib", fast = "build/flow/partition/views/ispm_partition_BC.lib" }
