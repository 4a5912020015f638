proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count [env_or SYNTH_THREADS 4]

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use [env_or SYNTH_DONT_USE {}]

# registers stay one to one with the RTL and keep their polarity, so that the
# sign-off RTL check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set rtl_options [list -top $top]
foreach param [env_or SYNTH_PARAMS {}] {
  lappend rtl_options -parameter $param
}
foreach box [env_or SYNTH_BLACKBOXES {}] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
synthesize -stages $out/stages

# reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check > $out/self_check.rpt

write_netlist -flat $out/$top.v
