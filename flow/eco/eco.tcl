source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
source [file join [file dirname [info script]] netlist_patch.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco.txt w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# outline, pin shapes and macros, which the ECO must leave as they are
proc fixed_view {} {
  set block [ord::get_db_block]
  set view [list die [[$block getDieArea] ll] [[$block getDieArea] ur] \
    core [[$block getCoreArea] ll] [[$block getCoreArea] ur]]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend view [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend view [$inst getName] [$inst getOrient] [$inst getLocation]
    }
  }
  return $view
}

set frozen_view [fixed_view]
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

# timing of the signed-off database, extracted as the final report does
proc extract_and_time {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
  list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]
}

proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side] 0]
  get_full_name [get_property $path endpoint]
}

# The constraints are read again as sign-off reads them in the functional
# mode, with port budgets from the built tree.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC_FILE)
set_propagated_clock [all_clocks]
lassign [extract_and_time] frozen_setup frozen_hold
note [format "timing before: setup %.1f ps, hold %.1f ps" $frozen_setup $frozen_hold]

global_route -start_incremental

# functional patch from the netlist of the patched RTL
expr {srand(1)}
eco::read_database old
eco::read_netlist new $::env(ECO_NETLIST)
set registers [eco::new_registers]
set held [eco::reset_values $registers]
set cells {inverter INVx1_ASAP7_75t_R and AND2x2_ASAP7_75t_R or OR2x2_ASAP7_75t_R}
set analysis [eco::analyse $registers $held]
# Every cut point is used. Leaving out those that random simulation finds
# redundant was tried: on a partition built under other port budgets it left
# out one that the equivalence check then showed was needed.
set used [lmap entry [lsort -integer -index 1 [lmap {word nets} [dict get $analysis cuts] {
  list $word [dict get $analysis tainted [lindex $nets 0]]
}]] {lindex $entry 0}]
set patch [eco::assemble $analysis $used $cells]
note [format "patch: %d new registers, %d of %d cut points used (%d masked), %d gates copied, %d endpoints rewired" \
  [llength $registers] [llength $used] [dict size [dict get $analysis cuts]] \
  [llength [lmap word $used {expr {[dict exists [dict get $analysis masked] [lindex [dict get $analysis cuts $word] 0]] ? 1 : [continue]}}]] \
  [dict get $patch copies] [dict size [dict get $analysis changed]]]

foreach gate [dict get $patch gates] {
  lassign $gate name master inputs
  if {[string match eco_mask_* $name] && [dict exists $inputs B]} {
    set cut [dict get $inputs A]
    set loads [expr {[info exists ::eco::old_loads($cut)] ? [llength $::eco::old_loads($cut)] : 0}]
    lassign $::eco::old_driver($cut) - driver
    note "cut: $name $master of $cut ([lindex $::eco::old_gate($driver) 0] $driver, $loads loads) and [dict get $inputs B]"
  }
}

eco::build $patch
eco::forget new
eco::forget eco
set different [eco::differences eco [lsort [array names ::eco::new_endpoint]]]
set different [lsearch -all -inline -not $different {port/scan_out*}]
if {[llength $different]} {
  utl::error FLW 920 "the patch leaves [llength $different] endpoints unlike the new netlist: [lrange $different 0 9]"
}

# the patch in the database; new registers are scan flops, named as in the
# RTL, and their clock pins wait for the clock buffer below
set touched [dict create]
set added {}
foreach net [dict get $patch nets] {
  odb::dbNet_create $block $net
}
foreach gate [dict get $patch gates] {
  lassign $gate name master inputs outputs
  if {$name in $registers} {
    regsub {^DFFHQN} $master SDFH master
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  foreach {pin net_name} [concat $inputs $outputs] {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    $iterm connect [$block findNet $net_name]
    dict set touched $net_name 1
  }
}

set losing {}
foreach {inst_name pin net_name} [dict get $patch rewires] {
  set net [$block findNet $net_name]
  if {$inst_name eq "port"} {
    set bterm [$block findBTerm $pin]
    lappend losing [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[$block findInst [dict get $::eco::db_names $inst_name]] findITerm $pin]
    lappend losing [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  dict set touched [[lindex $losing end] getName] 1
}

# dead gates behind the nets that handed their loads over
proc sweep {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq "" || [dict get [eco::model [[$driver getMaster] getName]] kind] ne "logic"} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  note "removed [$driver getName] [[$driver getMaster] getName]"
  lappend ::removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset ::touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set ::touched [$input getName] 1
    sweep $input
  }
}

set removed {}
foreach net [lsort -unique $losing] {
  sweep $net
}
note "added: [llength $added] cells"

# the ECO room: the placement blockage beside a macro's south end that lies
# nearest the pins that the patch joins
set joined {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ni [lmap inst $added {$inst getName}]} {
      lappend joined [centre_of [[$iterm getInst] getBBox]]
    }
  }
}
set joined_x [expr {[tcl::mathop::+ {*}[lmap point $joined {lindex $point 0}]] / [llength $joined]}]
set joined_y [expr {[tcl::mathop::+ {*}[lmap point $joined {lindex $point 1}]] / [llength $joined]}]

set room ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    set gap [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax])}]
    if {$gap > 5 * $dbu || [$box yMin] != [$macro yMin]} {
      continue
    }
    lassign [centre_of $box] x y
    set distance [expr {abs($x - $joined_x) + abs($y - $joined_y)}]
    if {$room eq "" || $distance < $room_distance} {
      set room $blockage
      set room_distance $distance
    }
  }
}
if {$room eq ""} {
  utl::error FLW 921 "no ECO room beside a macro"
}
set box [$room getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] room_x1 room_y1 room_x2 room_y2
# the rows that the blockage touches are free once it is gone
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set room_y1 [expr {$core_y + ($room_y1 - $core_y) / $row_height * $row_height}]
set room_y2 [expr {$core_y + ($room_y2 - $core_y + $row_height - 1) / $row_height * $row_height}]
set room_x [expr {($room_x1 + $room_x2) / 2}]
set room_y [expr {($room_y1 + $room_y2) / 2}]
note [format "room: (%.3f %.3f) to (%.3f %.3f), %.1f um from the pins it joins" \
  [expr {$room_x1 / double($dbu)}] [expr {$room_y1 / double($dbu)}] \
  [expr {$room_x2 / double($dbu)}] [expr {$room_y2 / double($dbu)}] \
  [expr {$room_distance / double($dbu)}]]

# clock: the ungated leaf nearest the room, found from the clock port
# through buffers and inverters, stopping at clock gates
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict get [eco::model [$master getName]] kind] ne "state"} {
    return 0
  }
  set cell [sta::find_liberty_cell [$master getName]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [[$cell find_liberty_port [$mterm getName]] function] ne ""} {
      return 1
    }
  }
  return 0
}

proc register_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [is_register $inst]} {
        set leaf 1
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ [$cell is_inverter]}]]
          }
        }
      }
    }
    if {$leaf && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaf ""
foreach net [register_leaves [[$block findBTerm clk] getNet]] {
  lassign [centre_of [[driver_of $net] getBBox]] x y
  set distance [expr {abs($x - $room_x) + abs($y - $room_y)}]
  if {$leaf eq "" || $distance < $leaf_distance} {
    set leaf $net
    set leaf_distance $distance
  }
}
set leaf_driver [driver_of $leaf]

# The new registers get a buffer of their own, fed from the net that feeds
# the leaf's driver, so that no signed-off leaf gains a load. The buffer is
# small because its input and the wire to the room load that net, and so
# delay every leaf on it: a copy of the leaf's BUFx10 cost 0.8 ps of hold
# at sign-off.
set clock_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco_clock_buffer]
set clock_net [odb::dbNet_create $block eco_clock]
$clock_net setSigType CLOCK
foreach iterm [$leaf_driver getITerms] {
  set pin [$clock_buffer findITerm [[$iterm getMTerm] getName]]
  if {[$iterm isInputSignal]} {
    $pin connect [$iterm getNet]
    set clock_parent [$iterm getNet]
  } elseif {[$iterm isOutputSignal]} {
    $pin connect $clock_net
  }
}
dict set touched [$clock_parent getName] 1
dict set touched eco_clock 1
lappend added $clock_buffer
set new_flops {}
foreach inst $added {
  if {[is_register $inst]} {
    lappend new_flops $inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      }
    }
  }
}
note [format "clock: leaf %s of %s (%s), %.1f um from the room; %s (%s) on %s clocks %d new flops" \
  [$leaf getName] [$leaf_driver getName] [[$leaf_driver getMaster] getName] [expr {$leaf_distance / double($dbu)}] \
  [$clock_buffer getName] [[$clock_buffer getMaster] getName] [$clock_parent getName] [llength $new_flops]]

# placement: each new cell starts at the point of the room nearest the
# pins it joins (the clock buffer nearest the leaf driver it copies), and
# every other cell is locked while the placer legalizes them
foreach inst $added {
  set points {}
  if {$inst eq $clock_buffer} {
    lappend points [centre_of [$leaf_driver getBBox]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$inst eq $clock_buffer || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getPlacementStatus] ne "NONE" && [$other getInst] ne $inst} {
        lappend points [centre_of [[$other getInst] getBBox]]
      }
    }
  }
  lassign [list $room_x $room_y] x y
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  }
  set master [$inst getMaster]
  set x [expr {min(max($x, $room_x1), $room_x2 - [$master getWidth])}]
  set y [expr {min(max($y, $room_y1), $room_y2 - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

odb::dbBlockage_destroy $room
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name place} $frozen_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $place 0]
  }
}
foreach inst $added {
  set box [$inst getBBox]
  if {[$box xMin] < $room_x1 || [$box xMax] > $room_x2 || [$box yMin] < $room_y1 || [$box yMax] > $room_y2} {
    utl::error FLW 922 "[$inst getName] was placed outside the room, at [$box xMin] [$box yMin]"
  }
}
check_placement -verbose

# scan: the new flops join the chain behind the flop on the same leaf that
# lies nearest the room and feeds another flop's scan input
set chain_flop ""
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {$inst in $new_flops || ![is_register $inst] || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set next ""
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      set next $load
    }
  }
  if {$next eq ""} {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  set distance [expr {abs($x - $room_x) + abs($y - $room_y)}]
  if {$chain_flop eq "" || $distance < $chain_distance} {
    set chain_flop $inst
    set chain_next $next
    set chain_distance $distance
  }
}
if {$chain_flop eq ""} {
  utl::error FLW 923 "no chained flop on [$leaf getName]"
}

set scan_enable [[$chain_flop findITerm SE] getNet]
set net [[$chain_flop findITerm QN] getNet]
dict set touched [$net getName] 1
dict set touched [$scan_enable getName] 1
set position [centre_of [$chain_flop getBBox]]
set remaining $new_flops
set order {}
while {[llength $remaining]} {
  lassign $position x y
  set nearest [lindex [lsort -integer -index 1 [lmap inst $remaining {
    lassign [centre_of [$inst getBBox]] inst_x inst_y
    list $inst [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
  }]] 0 0]
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  lappend order $nearest
  set position [centre_of [$nearest getBBox]]
  [$nearest findITerm SE] connect $scan_enable
  [$nearest findITerm SI] connect $net
  set net [[$nearest findITerm QN] getNet]
}
$chain_next disconnect
$chain_next connect $net
note "scan: [llength $order] flops between [$chain_flop getName] and [[$chain_next getInst] getName]"

# routing of the nets whose pins changed
proc route_nets {nets} {
  set block [ord::get_db_block]
  set count 0
  foreach net_name [lsort -unique $nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  return $count
}

note "routing: [route_nets [dict keys $touched]] nets"

# Sizing of the new logic cells on paths that come within 10 ps of the
# worst setup slack of the signed-off database. Each cell takes the
# equivalent cell (LVT or RVT, allowed in the flow) that gives the best setup
# slack at its output and at the drivers of its inputs, as long as its
# output keeps 10 ps of hold; the other cells are never touched.
proc output_hold {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
  }
  return $slack
}

proc cell_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } else {
      set driver [driver_of $net]
      if {$driver ne ""} {
        foreach output [$driver getITerms] {
          if {[$output isOutputSignal] && [$output getNet] eq $net} {
            lappend pins [get_pins [$driver getName]/[[$output getMTerm] getName]]
          }
        }
      }
    }
    foreach pin $pins {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  return $slack
}

proc equivalents {master} {
  set names {}
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
    set name [get_name $cell]
    if {![regexp {_ASAP7_75t_[LR]$} $name]} {
      continue
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set name ""
      }
    }
    if {$name ne ""} {
      lappend names $name
    }
  }
  lsort -unique $names
}

set sized_cells {}
set limit [expr {$frozen_setup + 10.0}]
lassign [extract_and_time] setup hold
note [format "timing after routing: setup %.1f ps, hold %.1f ps" $setup $hold]
set candidates [lsort -real -index 1 [lmap inst $added {
  if {[dict get [eco::model [[$inst getMaster] getName]] kind] ne "logic"} {
    continue
  }
  list $inst [cell_slack $inst]
}]]
foreach entry $candidates {
  lassign $entry inst slack
  if {$slack >= $limit} {
    continue
  }
  set original [[$inst getMaster] getName]
  set best $original
  set best_slack [cell_slack $inst]
  foreach master [equivalents $original] {
    replace_cell [$inst getName] $master
    set trial [cell_slack $inst]
    if {$trial > $best_slack + 0.5 && [output_hold $inst] >= 10.0} {
      set best $master
      set best_slack $trial
    }
  }
  replace_cell [$inst getName] $best
  if {$best ne $original} {
    lappend sized_cells $inst
    note [format "sized: %s %s to %s, %.1f to %.1f ps" [$inst getName] $original $best $slack $best_slack]
  }
}

# the sized cells are placed again in the room and their nets routed again
if {[llength $sized_cells]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name place} $frozen_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $place 0]
    }
  }
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  global_route -start_incremental
  note "routing after sizing: [route_nets $nets] nets"
}

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect

# the database against the new netlist, and what must not move
eco::read_database final
eco::forget new
eco::forget final
set different [eco::differences final [lsort [array names ::eco::new_endpoint]]]
set different [lsearch -all -inline -not $different {port/scan_out*}]
if {[llength $different]} {
  utl::error FLW 924 "the ECO database differs from the new netlist at [llength $different] endpoints: [lrange $different 0 9]"
}
if {[fixed_view] ne $frozen_view} {
  utl::error FLW 925 "outline, pins or macros changed"
}
dict for {name place} $frozen_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" && $name ni $removed} {
    utl::error FLW 926 "$name is lost"
  }
  if {$inst ne "NULL" && [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]] ne $place} {
    utl::error FLW 926 "$name has moved"
  }
}
note "check: every endpoint equals the new netlist's; outline, pins, macros and every other cell unchanged"

lassign [extract_and_time] setup hold
note [format "timing after: setup %.1f ps (%+.1f) at %s, hold %.1f ps (%+.1f) at %s" \
  $setup [expr {$setup - $frozen_setup}] [worst_path max] $hold [expr {$hold - $frozen_hold}] [worst_path min]]

foreach inst $added {
  note "cell [$inst getName] [[$inst getMaster] getName]"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START).sdc $::env(RESULTS_DIR)/5_route.sdc
close $report
