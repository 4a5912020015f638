# the pins are fixed in the floorplan, so the flow skips its placement without
# pins and this one gives the flops the rough places that order the chains
global_placement -density [place_density_with_lb_addon]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# removes the cells behind a net that nothing reads any more, such as the tie
# cell that held a scan output low in the RTL
proc remove_dead_driver {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre_of $inst] $inst]
  }
}
# chain 0 takes the western half of the flops and chain 1 the eastern half
set flops [lsort -integer -index 0 $flops]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

foreach chain $chains j {0 1} {
  # snake through columns about 10 um wide from the middle, where the scan
  # pins are, and end low after an even number of columns
  set xs [lmap flop $chain {lindex $flop 0}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set columns [expr {2 * max(1, int(round(double($span) / $dbu / 20.0)))}]
  set column_width [expr {double($span) / $columns}]
  set start [tcl::mathfunc::min {*}$xs]

  set order {}
  foreach flop $chain {
    lassign $flop x y inst
    set column [expr {min($columns - 1, int(($x - $start) / $column_width))}]
    if {$j == 0} {
      set column [expr {$columns - 1 - $column}]
    }
    set key [expr {$column % 2 ? -$y : $y}]
    lappend order [list $column $key $inst]
  }
  set order [lsort -integer -index 1 $order]
  set order [lsort -integer -index 0 $order]

  # stitch
  set scan_in [$block findBTerm "scan_in\[$j\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$j\]"]
    $scan_in connect $net
  }
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_chain"]
      [$inst findITerm QN] connect $net
    }
  }

  set scan_out [$block findBTerm "scan_out\[$j\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
  $scan_out connect $net

  puts "scan: chain $j holds [llength $order] flops in $columns columns"
}
