set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_llx [[$block getCoreArea] xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set endcap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set room_width [expr {40 * $site_width}]
set room_height [expr {round(16.2 * $dbu)}]

# room for an ECO to the bank arbiter, beside the inner edge of each macro at
# its south end, where the arbiter and the fill buffer lie near the spine
# pins. It starts behind the endcap at the end of each row, so that no fixed
# cell lies under the blockage.
set rooms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set row_end [expr {$core_llx + int(ceil(double([$box xMax] + $halo_x - $core_llx) / $site_width)) * $site_width}]
    set x1 [expr {$row_end + $endcap_width}]
  } else {
    set row_end [expr {$core_llx + int(floor(double([$box xMin] - $halo_x - $core_llx) / $site_width)) * $site_width}]
    set x1 [expr {$row_end - $endcap_width - $room_width}]
  }
  set y1 [$box yMin]
  lappend rooms [list $x1 $y1 [expr {$x1 + $room_width}] [expr {$y1 + $room_height}]]
}

foreach room $rooms {
  lassign $room x1 y1 x2 y2
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      utl::error FLW 904 "eco room at ([expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]) covers [$inst getName]"
    }
  }
  create_blockage -region [lmap value $room {expr {$value / double($dbu)}}]
  puts [format "eco room: %.3f x %.3f um at (%.3f %.3f)" \
    [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
