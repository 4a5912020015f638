set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# nets of the register tree that clock flops in phase with the port. The walk
# stops at clock gates, whose branches must not clock the SRAMs.
proc register_leaf_nets {root} {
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
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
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

set leaves [register_leaf_nets [[$block findBTerm clk] getNet]]
if {![llength $leaves]} {
  utl::error FLW 910 "no register leaf found on the clock net"
}

# Each SRAM clock pin (25 fF, at the far end of the macro) gets a buffer of
# its own beside it, a copy of the nearest leaf driver fed from that driver's
# input. The SRAM is then clocked at the registers' depth of the tree without
# loading a leaf net, which had broken the clock slew limit.
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set inward [expr {round(3.0 * $dbu)}]
foreach iterm $::sram_clock_pins {
  lassign [centre_of [$iterm getBBox]] x y
  set leaf_driver ""
  set best_distance 0
  foreach net $leaves {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [centre_of [$driver getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$leaf_driver eq "" || $distance < $best_distance} {
      set leaf_driver $driver
      set best_distance $distance
    }
  }

  set sram [$iterm getInst]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "[$sram getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$sram getName]_clock"]
  $net setSigType CLOCK
  foreach pin [$leaf_driver getITerms] {
    if {[$pin isInputSignal]} {
      [$buffer findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    } elseif {[$pin isOutputSignal]} {
      [$buffer findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  $iterm connect $net

  set master [$buffer getMaster]
  if {$x < $core_middle} {
    set buffer_x [expr {$x + $inward}]
  } else {
    set buffer_x [expr {$x - $inward - [$master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {min($y, [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/clk on %s, a copy of %s, %.1f um away" \
    [$sram getName] [$buffer getName] [$leaf_driver getName] [expr {double($best_distance) / $dbu}]]
}

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_clock.tcl]
