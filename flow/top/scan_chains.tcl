set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# partitions by core
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ispm_partition"} {
    regexp {(\d+)$} [$inst getName] -> core
    dict set partitions $core $inst
  }
}
if {[dict size $partitions] != 8} {
  utl::error FLW 920 "expected 8 partitions, found [dict size $partitions]"
}

# Each flop goes to the nearest column of partitions, and each column's flops
# are shared out by height, the upper half to the north partition and the
# lower half to the south one. The nearest partition alone put twice as many
# flops behind the south row as behind the north row.
set columns {}
foreach core {0 1 2 3} {
  set box [[dict get $partitions $core] getBBox]
  lappend columns [list $core [$box xMin] [$box xMax]]
}
set column_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre_of $inst] x y
  set best ""
  set best_distance 0
  foreach column $columns {
    lassign $column core low high
    set distance [expr {max($low - $x, 0, $x - $high)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $core
      set best_distance $distance
    }
  }
  dict lappend column_flops $best [list $x $y $inst]
}

set groups {}
dict for {core flops} $column_flops {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  dict set groups [expr {$core + 4}] [lrange $flops 0 $half-1]
  dict set groups $core [lrange $flops $half end]
}

set column_width [expr {10 * $dbu}]
set stitched 0
foreach core [lsort -integer [dict keys $partitions]] {
  set partition [dict get $partitions $core]
  set flops {}
  if {[dict exists $groups $core]} {
    set flops [lsort -integer -index 0 [dict get $groups $core]]
  }

  # the western half follows chain 0, the eastern half chain 1
  set half [expr {[llength $flops] / 2}]
  foreach j {0 1} segment [list [lrange $flops 0 $half-1] [lrange $flops $half end]] {
    set chain [expr {2 * $core + $j}]
    if {![llength $segment]} {
      puts "scan: chain $chain has no top segment"
      continue
    }

    # snake through 10 um columns from east to west, so that the segment
    # ends toward the scan pins on the west edge
    set east [tcl::mathfunc::max {*}[lmap flop $segment {lindex $flop 0}]]
    set order {}
    foreach flop $segment {
      lassign $flop x y inst
      set column [expr {int(($east - $x) / $column_width)}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend order [list $column $key $inst]
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 0 $order]

    # Chain 2k+j leaves partition k at its scan_out[j] and passes the segment
    # before it reaches the top's scan_out[2k+j], so the segment's last flop
    # takes over the port, or the port's buffer, from the partition.
    set scan_out [$partition findITerm "scan_out\[$j\]"]
    set net [$scan_out getNet]
    if {$net eq "NULL"} {
      utl::error FLW 921 "[$partition getName]/scan_out\[$j\] is not connected"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $scan_out} {
        lappend loads $iterm
      }
    }
    set ports [$net getBTerms]
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach bterm $ports {
      $bterm disconnect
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
    foreach iterm $loads {
      $iterm connect $net
    }
    foreach bterm $ports {
      $bterm connect $net
    }

    incr stitched [llength $order]
    puts "scan: chain $chain takes [llength $order] top flops after [$partition getName]"
  }
}
puts "scan: $stitched top flops stitched"
