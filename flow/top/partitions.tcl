# two rows of partitions around the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ispm_partition"} {
    regexp {(\d+)$} [$inst getName] -> core
    lappend partitions [list $core $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set columns [expr {[llength $partitions] / 2}]

# North row is upright and south row mirrored, so that every partition's
# spine edge faces the spine and its fetch edge faces the die edge.
foreach entry $partitions {
  lassign $entry core inst
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set column [expr {$core % $columns}]
  set x [expr {$::env(TOP_MARGIN_X) + $column * ($width + $::env(TOP_CHANNEL_WIDTH))}]
  if {$core < $columns} {
    set y [expr {$die_height - $::env(TOP_MARGIN_Y) - $height}]
    set orientation R0
  } else {
    set y $::env(TOP_MARGIN_Y)
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s at %.3f %.3f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
