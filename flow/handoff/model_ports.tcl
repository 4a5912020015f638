foreach name {HANDOFF_LEFS HANDOFF_LIBS HANDOFF_MODEL HANDOFF_FRAME HANDOFF_DRIVER HANDOFF_LOAD HANDOFF_DERATE HANDOFF_WORK HANDOFF_OUT HANDOFF_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) $::env(HANDOFF_MODEL) $::env(HANDOFF_FRAME)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
source [file join [file dirname [info script]] path_report.tcl]

# sign-off's slack and frame of each port
set ports {}
set input [open $::env(HANDOFF_FRAME)]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "period"} {
    set period [lindex $fields 1]
    continue
  }
  lassign $fields port direction side slack uncertainty frame
  dict set ports $port direction $direction
  dict set ports $port $side [list $slack $uncertainty $frame]
}
close $input

# The block's timing model alone, with each port wired out of a wrapper.
# Only single-bit ports are compared.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_MODEL)] {
  read_liberty $lib
}
set wrapper [file join $::env(HANDOFF_WORK) wrapper_$::env(HANDOFF_CORNER).v]
set file [open $wrapper w]
set names [concat clk [dict keys $ports]]
puts $file "module block_wrapper ([join $names {, }]);"
puts $file "  input clk;"
dict for {port figures} $ports {
  if {[string match {*\[*} $port]} {
    error "$port is one bit of a bus; compare single-bit ports"
  }
  puts $file "  [dict get $figures direction] $port;"
}
puts $file "  ispm_top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design block_wrapper

# Sign-off's frame in the cluster's place: the same driver, load,
# uncertainty and derates, each input's arrival and each output's required
# time as sign-off found them, and a clock propagated through its driver.
# The model's setup and hold values carry the derate already, and its
# clock-to-output arcs take it here as any cell's delay does.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early [expr {1 - $::env(HANDOFF_DERATE)}]
set_timing_derate -late [expr {1 + $::env(HANDOFF_DERATE)}]
set_driving_cell -lib_cell $::env(HANDOFF_DRIVER) [all_inputs]
set_load $::env(HANDOFF_LOAD) [all_outputs]
dict for {port figures} $ports {
  set setup_uncertainty [lindex [dict get $figures max] 1]
  set hold_uncertainty [lindex [dict get $figures min] 1]
  set late [lindex [dict get $figures max] 2]
  set early [lindex [dict get $figures min] 2]
  if {[dict get $figures direction] eq "input"} {
    set_input_delay -clock clk -max $late [get_ports $port]
    set_input_delay -clock clk -min $early [get_ports $port]
  } else {
    set_output_delay -clock clk -max [expr {$period - $setup_uncertainty - $late}] [get_ports $port]
    set_output_delay -clock clk -min [expr {$hold_uncertainty - $early}] [get_ports $port]
  }
}
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# slack of each port by the model against sign-off's
set out [open $::env(HANDOFF_OUT) w]
dict for {port figures} $ports {
  set direction [dict get $figures direction]
  foreach side {max min} check {setup hold} {
    set signoff [lindex [dict get $figures $side] 0]
    set model [lindex [path_figures $direction $side $port] 0]
    puts $out [format "%s\t%-22s\t%-6s\t%-5s\t%8.1f\t%8.1f\t%+7.1f" $::env(HANDOFF_CORNER) $port $direction $check \
      $signoff $model [expr {$model - $signoff}]]
  }
}
close $out
