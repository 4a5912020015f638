# the place-and-route tool's own settings, which stand with the tools and
# stay in the database from here on
if {[info exists ::env(TOOL_SETTINGS_TCL)] && $::env(TOOL_SETTINGS_TCL) ne ""} {
  source $::env(TOOL_SETTINGS_TCL)
}

# die from the partition outline
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ispm_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  error "expected 8 instances of ispm_partition, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# four partitions in each row, channels between them, the spine between the rows
set columns [expr {[llength $partitions] / 2}]
set width [expr {$columns * $partition_width + ($columns - 1) * $::env(TOP_CHANNEL_WIDTH) + 2 * $::env(TOP_MARGIN_X)}]
set height [expr {2 * $partition_height + $::env(TOP_SPINE_HEIGHT) + 2 * $::env(TOP_MARGIN_Y)}]

# round up to whole sites and rows
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set rows [expr {int(ceil($height / $row_height - 1e-6))}]
set height [expr {$rows * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "partition %.3f x %.3f um, die %.3f x %.3f um (%d rows)" \
  $partition_width $partition_height $width $height $rows]
