# stations beside the partitions they feed
# The registers that drive a partition's inputs, with the inverters behind
# their QN outputs, are fenced into a strip of rows along its spine edge, so
# that each crossing spends its time before the register, as the partition
# budgets expect. The placer keeps all other cells out of a region, so the
# strip is only as tall as half density needs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the register behind an input pin, through buffers and inverters
proc station_cells {iterm} {
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
      }
    }
    if {$source eq ""} {
      return {}
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return {}
    }
    lappend cells $inst
    if {[$master isSequential]} {
      return $cells
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}

# Registers that feed several partitions, such as the request stations, are
# left free.
set partitions {}
set owners {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ispm_partition"} {
    continue
  }
  lappend partitions $inst
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin eq "clk" || [string match scan_* $pin] || [string match fetch_* $pin]} {
      continue
    }
    foreach cell [station_cells $iterm] {
      dict set owners [$cell getName] [$inst getName] 1
      dict set cell_of [$cell getName] $cell
    }
  }
}

foreach inst $partitions {
  set name [$inst getName]

  set cells {}
  dict for {cell_name feeds} $owners {
    if {[dict keys $feeds] eq [list $name]} {
      lappend cells [dict get $cell_of $cell_name]
    }
  }
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # rows between the partition's spine edge and the spine's middle, nearest first
  set box [$inst getBBox]
  set width [expr {double([$box dx]) / $dbu}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$inst getOrient] eq "R0" && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row_box]
    } elseif {[$inst getOrient] eq "MX" && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row_box]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [expr {double([[lindex $rows 0 1] dy]) / $dbu}]
  set density 0.5
  set count [expr {max(1, int(ceil($area / $density / $width / $row_height)))}]
  set first [lindex $rows 0 1]
  set last [lindex $rows [expr {$count - 1}] 1]
  set y_low [expr {min([$first yMin], [$last yMin])}]
  set y_high [expr {max([$first yMax], [$last yMax])}]

  set region [odb::dbRegion_create $block "${name}_stations"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] $y_low [$box xMax] $y_high
  set group [odb::dbGroup_create $region "${name}_stations"]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "%s: %d station cells (%.1f um2) in %d rows along its spine edge" \
    $name [llength $cells] $area $count]
}
