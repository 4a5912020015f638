set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
  utl::error FLW 901 "expected two fakeram_256x128 macros, found [llength $macros]"
}
lassign $macros west east

set halo_y $::env(MACRO_ROWS_HALO_Y)
set width [expr {double([[$east getMaster] getWidth]) / $dbu}]
set y [expr {$core_lly + $halo_y}]

# MY on the west and R0 on the east both turn the pins inward and keep the
# read data pins at the south end, next to the bank read register at the spine
place_macro -macro_name [$west getName] -location [list $core_llx $y] -orientation MY
place_macro -macro_name [$east getName] -location [list [expr {$core_urx - $width}] $y] -orientation R0

foreach inst $macros {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
