proc rising_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [get_pins $name/CLK]
    }
  }
  return [lsort -unique $pins]
}

# The partition's view gives the delay from its clk pin to its registers as
# rising clock tree path tables over the pin's slew. Returns the mean of the
# shortest and longest at that slew.
proc partition_insertion {scene slew} {
  set library ""
  foreach file $::env(${scene}_LIB_FILES) {
    if {[string match *ispm_partition_*.lib $file]} {
      set library $file
    }
  }
  if {$library eq ""} {
    return ""
  }
  set stream [open $library]
  set text [read $stream]
  close $stream
  set total 0.0
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      return ""
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      return ""
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set delay [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set low [lindex $slews $i-1]
        set share [expr {($slew - $low) / ($high - $low)}]
        set delay [expr {[lindex $delays $i-1] + $share * ([lindex $delays $i] - [lindex $delays $i-1])}]
        break
      }
    }
    set total [expr {$total + $delay}]
  }
  return [expr {$total / 2}]
}

proc summary {label times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "clock %s: %d registers, insertion mean %.1f ps, %.1f to %.1f, skew %.1f ps, furthest from mean %.1f ps" \
    $label [llength $times] $mean $low $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
  return $mean
}

# registers behind the fill and reset ports, and all of the top's own
set inputs [get_ports {fill_tvalid fill_tdata* fill_tlast fill_tuser rst_n}]
set port_pins [clock_pins_of [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [get_ports fill_tready] -startpoints_only -only_cells]]]
set all_pins [clock_pins_of [get_cells *]]

foreach scene [lmap scene [sta::scenes] {$scene name}] {
  foreach {group pins} [list all $all_pins ports $port_pins] {
    set times {}
    foreach pin $pins {
      set time [rising_arrival $pin $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    summary "$scene $group" $times
  }

  # Stations are the top's registers that load a partition's inputs or
  # capture its outputs. Each is held against the partition's own registers,
  # which see the arrival at its clk pin plus the view's insertion delay.
  foreach inst [lsort [lmap cell [get_cells u_partition*] {get_full_name $cell}]] {
    set clock_pin [get_pins $inst/clk]
    set slew [get_property $clock_pin slew_max]
    set inside [partition_insertion $scene $slew]
    set pin_arrival [rising_arrival $clock_pin $scene]
    if {$inside eq "" || $pin_arrival eq ""} {
      puts "clock $scene $inst: no insertion delay from its view"
      continue
    }
    set stations [clock_pins_of [concat \
      [get_fanin -to [get_pins -quiet $inst/* -filter "direction == input"] -startpoints_only -only_cells] \
      [get_fanout -from [get_pins -quiet $inst/* -filter "direction == output"] -endpoints_only -only_cells]]]
    set times {}
    foreach pin $stations {
      set time [rising_arrival $pin $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set mean [summary "$scene $inst stations" $times]
    puts [format "clock %s %s: clk pin %.1f ps, registers inside %.1f ps, stations %+.1f ps from them" \
      $scene $inst $pin_arrival [expr {$pin_arrival + $inside}] [expr {$mean - $pin_arrival - $inside}]]
  }
}

report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns
