# Counts a level's hold buffers by the endpoint that they delay.
#
# Reads the database after the clock tree (HOLD_TREE_DB, a session that
# writes HOLD_NAMES_OUT) and then the final one (HOLD_FINAL_DB, with those
# names as HOLD_TREE_NAMES). A hold buffer is an instance that timing repair
# named hold*; it is counted as inserted after the tree if that database holds it
# already, and at global route otherwise. Each buffer is followed forward
# through logic to the registers, clock gates, macros, partition pins and
# output ports that it reaches, and grouped by them: a scan input if it
# reaches one, else by the first of them in name order (an output port, a
# partition's pin by name, or a top module's registers). Writes one line a
# group and one a buffer to HOLD_GROUPS_OUT, with the number of buffers whose
# input comes from an input port through buffers alone. It fails on a buffer
# that it cannot place in a group.

# registers, clock gates, latches, macros and partitions end a trace
proc endpoint_inst {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)} [$master getName]]
}

# the endpoint pins and output ports that a net reaches through logic
proc sinks_of {net} {
  set result {}
  set queue [list $net]
  set seen([$net getName]) 1
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend result [list port [$bterm getName] port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[endpoint_inst $inst]} {
        lappend result [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [$out getNet]
          if {![info exists seen([$next getName])]} {
            set seen([$next getName]) 1
            lappend queue $next
          }
        }
      }
    }
  }
  return $result
}

# whether the buffer's input comes from a port through buffers alone
proc from_port {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc group_of {sinks} {
  foreach sink $sinks {
    if {[lindex $sink 1] eq "SI"} {
      return "scan hops"
    }
  }
  foreach sink [lsort $sinks] {
    lassign $sink inst pin master
    if {$inst eq "port"} {
      if {[string match fetch_* $pin]} {
        return "fetch outputs"
      }
      return "other output ports"
    }
    if {[regexp {^u_partition\d+$} $inst]} {
      regsub {\[\d+\]$} $pin {} pin
      if {[string match fetch_* $pin]} {
        return "partition fetch inputs"
      }
      return "partition $pin"
    }
    if {[string match fakeram* $master]} {
      return "SRAM inputs"
    }
    # the top's modules, then the partition's
    foreach {prefix group} {
      u_fill_decoder. "fill decoder inputs"
      u_request_crossbar. "request stations"
      u_return_crossbar. "return crossbar"
      u_fill_distribution. "fill distribution"
      u_reset_pipeline. "reset pipeline"
      u_prefetcher.u_loop_buffer. "loop buffer"
      u_prefetcher.u_buffer. "prefetch buffer"
      u_prefetcher. "prefetcher"
      u_bank.u_arbiter. "bank arbiter"
      u_bank.u_fill_buffer. "bank fill buffer"
      u_bank. "bank"
      block_rst_n "partition reset register"
      config_ "partition configuration"
    } {
      if {[string first $prefix $inst] == 0} {
        return $group
      }
    }
  }
  return ""
}

# first session: the names of the hold buffers in the database after the tree
if {[info exists ::env(HOLD_NAMES_OUT)]} {
  read_db $::env(HOLD_TREE_DB)
  set out [open $::env(HOLD_NAMES_OUT) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      puts $out [$inst getName]
      incr count
    }
  }
  close $out
  puts "hold buffers after the tree: $count"
  exit 0
}

# second session: the final database
set in [open $::env(HOLD_TREE_NAMES)]
set tree_names [split [string trim [read $in]] "\n"]
close $in
foreach name $tree_names {
  set after_tree($name) 1
}

read_db $::env(HOLD_FINAL_DB)
set block [ord::get_db_block]
set out [open $::env(HOLD_GROUPS_OUT) w]
set unplaced 0
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  incr total
  set stage [expr {[info exists after_tree($name)] ? "tree" : "grt"}]
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set group ""
  if {$net ne "NULL"} {
    set sinks [sinks_of $net]
    set group [group_of $sinks]
  }
  if {$group eq ""} {
    incr unplaced
    set group "unplaced"
    set sinks [expr {$net eq "NULL" ? "unconnected" : $sinks}]
    puts "hold buffer $name: no group for [lrange $sinks 0 3]"
  }
  if {![info exists count($group,tree)]} {
    set count($group,tree) 0
    set count($group,grt) 0
    set count($group,port) 0
  }
  incr count($group,$stage)
  set port [from_port $inst]
  incr count($group,port) $port
  puts $out "buffer $name $stage [expr {$port ? {port} : {logic}}] $group"
}

set groups {}
foreach key [array names count *,tree] {
  lappend groups [string range $key 0 end-5]
}
set lines {}
foreach group $groups {
  lappend lines [list [expr {$count($group,tree) + $count($group,grt)}] $group]
}
puts [format "%-28s %6s %6s %6s %10s" group tree grt total "from port"]
foreach line [lsort -integer -decreasing -index 0 $lines] {
  set group [lindex $line 1]
  set text [format "%-28s %6d %6d %6d %10d" $group $count($group,tree) $count($group,grt) [lindex $line 0] \
    $count($group,port)]
  puts $text
  puts $out "group $text"
}
puts "hold buffers: $total, [llength $tree_names] of them in the database after the tree"
close $out
if {$unplaced > 0 || $total == 0} {
  puts "FAIL hold buffer groups: $unplaced of $total buffers without a group"
  exit 1
}
puts "hold buffer groups: $total buffers in [llength $groups] groups"
