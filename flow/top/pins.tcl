# top pins: fetch ports over their partitions, the rest at the spine's west end
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

proc track_near {block layer position} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [list [expr {($origin + $index * $step) / double($dbu)}] [expr {double($step) / $dbu}]]
}

# fetch pins of core k straight above or below partition k, in its own pin order
set spine_low 0
set spine_high $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ispm_partition"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> core
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y $die_height
    set spine_high [expr {min($spine_high, double([$box yMin]) / $dbu)}]
  } else {
    set y 0
    set spine_low [expr {max($spine_low, double([$box yMax]) / $dbu)}]
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match fetch_* $name]} {
      continue
    }
    set port "fetch${core}_[string range $name 6 end]"
    if {[$block findBTerm $port] eq "NULL"} {
      error "no top port $port for [$inst getName]/$name"
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set x [lindex [track_near $block $layer $x] 0]
    place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
  }
}

# fill, clock, reset and scan pins on the west edge, clk in the middle of the spine
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match fetch* $name] || $name eq "clk"} {
    continue
  }
  lappend west $name
}
set west [lsort -dictionary $west]
set west [linsert $west [expr {[llength $west] / 2}] clk]

# every fourth M4 track
set layer [$tech findLayer M4]
lassign [track_near $block $layer [expr {($spine_low + $spine_high) / 2}]] middle step
set pitch [expr {4 * $step}]
set y [expr {$middle - ([llength $west] / 2) * $pitch}]
if {$y < $spine_low || $y + [llength $west] * $pitch > $spine_high} {
  error "the [llength $west] west pins do not fit the spine's edge"
}
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts [format "pins: %d on the west edge between %.3f and %.3f um" [llength $west] $spine_low $spine_high]
