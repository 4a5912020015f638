include = ["signoff/ispm_partition.limits.toml", "signoff/ispm_partition.common.toml"]
design = "designs/ispm_partition.json"

[files]
synth = "build/flow/partition/synth/ispm_partition.v"
def = "build/flow/partition/results/asap7/ispm_partition/base/6_final.def"
gds = "build/flow/partition/results/asap7/ispm_partition/base/6_final.gds"

# grant-by-grant check of the bank arbiter and fill writes at the partition pins
[[extra_bench]]
top = "ispm_partition_tb"
files = ["tb/ispm_partition_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
