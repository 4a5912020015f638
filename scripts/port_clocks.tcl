source [file join [file dirname [info script]] read_levels.tcl]

# midway between the early and late arrival of the rising edge
proc rising_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# functional ports; scan ports carry nothing in this mode
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "clk" || [string match scan_* $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

# registers that launch or capture on those ports, SRAMs aside
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}
set port_cells [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to $outputs -startpoints_only -only_cells]]

# The walk stops at a partition's pins, so it goes on inside from each pin
# that a port reaches.
set port_names {}
foreach port [concat $inputs $outputs] {
  dict set port_names [get_full_name $port] 1
}

proc reaches_port {objects} {
  foreach object $objects {
    if {[dict exists $::port_names [get_full_name $object]]} {
      return 1
    }
  }
  return 0
}

foreach instance $block_instances {
  foreach pin [get_pins -filter "direction == input" $instance/*] {
    if {[reaches_port [get_fanin -to $pin -startpoints_only]]} {
      lappend port_cells {*}[get_fanout -from $pin -endpoints_only -only_cells]
    }
  }
  foreach pin [get_pins -filter "direction == output" $instance/*] {
    if {[reaches_port [get_fanout -from $pin -endpoints_only]]} {
      lappend port_cells {*}[get_fanin -to $pin -startpoints_only -only_cells]
    }
  }
}
set port_registers [lsort -unique [lmap cell $port_cells {
  set name [get_full_name $cell]
  if {![dict exists $registers $name]} continue
  set name
}]]
if {![llength $port_registers]} {
  error "no register on a port path of $::env(TIMING_TOP)"
}

set times {}
foreach name $port_registers {
  set time [rising_arrival [get_pins $name/CLK]]
  if {$time eq ""} {
    error "$name/CLK has no rising clock arrival"
  }
  lappend times $time
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set reference [mean_clock_arrival clk]

# The register from whose clock arrival the constraints count the port
# budgets (at_mean_arrival), and its early and late arrival of the rising
# edge: sign-off reads a -min budget from the early arrival and a -max budget
# from the late one.
set outside [at_mean_arrival clk]
set reference_at [lsearch -exact $outside -reference_pin]
if {$reference_at < 0} {
  error "at_mean_arrival gave no reference register: $outside"
}
set reference_pin [lindex $outside [expr {$reference_at + 1}]]
with_output_to_variable text {report_arrival -digits 3 $reference_pin}
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> reference_early reference_late]} {
  error "[get_full_name $reference_pin] has no rising clock arrival"
}

set out [open $::env(CLOCKS_OUT) w]
puts $out "level $::env(TIMING_TOP)"
puts $out "corner $::env(TIMING_CORNER)"
puts $out [format "period %.1f" [get_property [get_clocks clk] period]]
puts $out "registers [dict size $registers]"
puts $out [format "mean_all %.1f" $reference]
puts $out "reference_pin [get_full_name $reference_pin]"
puts $out [format "reference_early %.1f" $reference_early]
puts $out [format "reference_late %.1f" $reference_late]
puts $out "port_registers [llength $times]"
puts $out [format "mean_ports %.1f" $mean]
puts $out [format "earliest %.1f" [tcl::mathfunc::min {*}$times]]
puts $out [format "latest %.1f" [tcl::mathfunc::max {*}$times]]
close $out
