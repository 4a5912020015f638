include = ["signoff/ispm_partition.limits.toml", "signoff/ispm_partition.common.toml"]
design = "designs/ispm_partition_eco.json"

[files]
synth = "build/flow/partition_eco/synth/ispm_partition.v"
def = "build/flow/partition_eco/results/asap7/ispm_partition/base/6_final.def"
gds = "build/flow/partition_eco/results/asap7/ispm_partition/base/6_final.gds"

# grant-by-grant check of the bank arbiter and fill writes at the partition pins
[[extra_bench]]
top = "ispm_partition_tb"
files = ["build/eco_src/tb/ispm_partition_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# the ECO against the signed-off partition
[frozen]
start = "build/flow/partition/results/asap7/ispm_partition/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco_clock_buffer",
  "u_bank.u_arbiter.head_age[0]$_DFF_P_",
  "u_bank.u_arbiter.head_age[1]$_DFF_P_",
  "u_bank.u_arbiter.head_age[2]$_DFF_P_",
  "u_bank.u_arbiter.head_age[3]$_DFF_P_",
  "u_bank.u_arbiter.head_age[4]$_DFF_P_",
  "u_bank.u_arbiter.second_age[0]$_DFF_P_",
  "u_bank.u_arbiter.second_age[1]$_DFF_P_",
  "u_bank.u_arbiter.second_age[2]$_DFF_P_",
  "u_bank.u_arbiter.second_age[3]$_DFF_P_",
  "u_bank.u_arbiter.second_age[4]$_DFF_P_",
]
reason = "the forced fill grant adds ten flops for the write ages, clocked through a buffer of their own, to the tree"

# worst wait of a fill write once the arbiter forces its grant
[[goal]]
figure = "bench_worst_fill_wait_cycles"
max = 16
