set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell and macro area
set cell_area 0.0
set cell_count 0
set flop_count 0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_height [expr {max($macro_height, $height)}]
    continue
  }
  incr cell_count
  # flops count with the area of the scan flops that replace them later
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    incr flop_count
    set twin [$db findMaster $twin_name]
    set width [expr {double([$twin getWidth]) / $dbu}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# core as tall as a macro and its halos
set utilization [expr {$::env(PARTITION_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set halo_y $::env(MACRO_ROWS_HALO_Y)
set rows [expr {int(ceil(($macro_height + 2 * $halo_y) / $row_height))}]
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $row_height}]
# the outline is frozen with the RTL; without the setting it follows the netlist
if {[info exists ::env(PARTITION_CORE_SITES)] && $::env(PARTITION_CORE_SITES) ne ""} {
  set sites $::env(PARTITION_CORE_SITES)
} else {
  set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
}
set core_width [expr {$sites * $site_width}]

# the margin keeps the pins at the die edge clear of the core's rails and straps
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: %d standard cells (%d flops counted as scan flops), %.1f um2; macros %.1f um2" \
  $cell_count $flop_count $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um at %.1f%% utilization, die %.3f x %.3f um" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height]
