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
    if {$name eq ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [get_pins $name/CLK]
    }
  }
  return [lsort -unique $pins]
}

# registers behind the functional ports
set inputs [get_ports -quiet {fetch_* req_in_* rsp_in_* fill_in_* cfg_* rst_n}]
set outputs [get_ports -quiet {fetch_* req_out_* rsp_out_* fill_credit_return}]
set port_pins [clock_pins_of [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to $outputs -startpoints_only -only_cells]]]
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
    if {![llength $times]} {
      puts "clock $scene $group: no register reached"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock %s %s: %d registers, insertion mean %.1f ps, %.1f to %.1f, skew %.1f ps, furthest from mean %.1f ps" \
      $scene $group [llength $times] $mean $low $high [expr {$high - $low}] \
      [expr {max($high - $mean, $mean - $low)}]]
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  puts [format "clock %s: %s WC, %s BC" [get_full_name $pin] \
    [rising_arrival $pin WC] [rising_arrival $pin BC]]
}

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
