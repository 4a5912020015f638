set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer M5
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
set tracks [lsort -integer [$grid getGridX]]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# order from west to east, the same in every copy because the south row is
# mirrored about the x axis only
set south_west [port_bits {
  rsp_out_valid rsp_out_core* rsp_out_data*
  fill_in_valid fill_in_index* fill_in_data* fill_credit_return
  cfg_valid cfg_bank_base* cfg_arb_fixed cfg_arb_first* cfg_lb_enable rst_n
}]
set south_east [port_bits {
  scan_en scan_in* scan_out*
  req_in_valid* req_in_index*
  req_out_valid req_out_bank* req_out_index*
  rsp_in_valid rsp_in_data*
}]
set north [port_bits {
  fetch_redirect_valid fetch_redirect_target* fetch_bundle_ready
  fetch_bundle_valid fetch_bundle_error fetch_bundle_pc* fetch_bundle_data*
}]

set placed [expr {[llength $south_west] + [llength $south_east] + [llength $north] + 1}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 902 "pin groups hold $placed of [llength [$block getBTerms]] ports"
}

# one pitch for both edges, from the busier half of the south edge and 2 um
# free at each corner
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set centre 0
while {[lindex $tracks $centre+1] <= $middle} {
  incr centre
}
set half [expr {$middle - [$die xMin] - 2 * $dbu}]
set busiest [expr {max([llength $south_west], [llength $south_east])}]
set step [expr {max(2, $half / ($busiest + 1) / $track_pitch)}]

proc place_row {names tracks first step layer y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index $first
  foreach name $names {
    set x [expr {double([lindex $tracks $index]) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index $step
  }
}

# fetch port on the north edge, the rest on the south edge around clk
set south_y [expr {double([$die yMin]) / $dbu}]
set north_y [expr {double([$die yMax]) / $dbu}]
place_row $south_west $tracks [expr {$centre - $step * [llength $south_west]}] $step $layer $south_y
place_row clk $tracks $centre $step $layer $south_y
place_row $south_east $tracks [expr {$centre + $step}] $step $layer $south_y
place_row $north $tracks [expr {$centre - $step * ([llength $north] / 2)}] $step $layer $north_y

puts [format "pins: %d south and %d north on %s, every %d tracks (%.3f um)" \
  [expr {[llength $south_west] + [llength $south_east] + 1}] [llength $north] $layer \
  $step [expr {double($step * $track_pitch) / $dbu}]]
