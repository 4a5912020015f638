# Estimates how many of a level's hold buffers its sign-off hold check needs.
#
# Reads the routed level as the sign-off modes (functional and shift) read
# it, at one corner (the session's), with the partition's real timing view at
# the top, and the
# buffer list of make hold-groups (HOLD_GROUPS_FILE). For each hold buffer it
# takes the worst hold path through the buffer's output and the delay of all
# hold buffers on that path. A path whose slack is at least that delay would
# meet hold without any of them; on a path that would miss, the share of its
# hold buffers that the miss takes (at their mean delay on the path, rounded
# up) counts as needed, and the rest as spare; HOLD_NEED_MARGIN asks each
# path for that much slack instead of none. Each buffer counts with the
# share of its own worst path, so the figures per group are estimates: they
# leave out the load that a removed buffer takes off its driver. A buffer on
# no timed hold path in either mode (such as on scan_en, which both modes
# hold constant) counts as spare and as untimed. Writes one line a group to
# HOLD_NEED_OUT, and fails on a listed buffer that the netlist lacks.

foreach name {HOLD_GROUPS_FILE HOLD_NEED_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source [file join [file dirname [info script]] read_levels.tcl]

# with HOLD_NEED_MARGIN (ps), a path needs that much hold slack, not 0
set need_margin 0.0
if {[info exists ::env(HOLD_NEED_MARGIN)] && $::env(HOLD_NEED_MARGIN) ne ""} {
  set need_margin $::env(HOLD_NEED_MARGIN)
}

set buffers {}
set groups {}
set file [open $::env(HOLD_GROUPS_FILE)]
while {[gets $file line] >= 0} {
  if {[regexp {^buffer (\S+) (tree|grt) \S+ (.+)$} $line -> buffer stage group]} {
    lappend buffers $buffer
    dict set group_of $buffer $group
    if {$group ni $groups} {
      lappend groups $group
    }
  }
}
close $file
if {![llength $buffers]} {
  error "no buffer in $::env(HOLD_GROUPS_FILE)"
}

proc is_hold_buffer {pin} {
  return [regexp {^hold\d+/Y$} [get_full_name $pin]]
}

# the share of each buffer's hold buffers that its worst path needs, in the
# mode that the constraints were read in; "" where no hold path is timed
proc needed_share {buffer} {
  set pin [get_pins -quiet $buffer/Y]
  if {![llength $pin]} {
    error "hold buffer $buffer of the group list is not in the netlist"
  }
  set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set slack [expr {[get_property $end slack] * 1.0}]
  set hold_delay 0.0
  set count 0
  set previous ""
  foreach point [get_property $end points] {
    # a point of the flat netlist's hierarchy may carry no arrival
    if {[catch {get_property $point arrival} arrival] || ![string is double -strict $arrival]} {
      continue
    }
    if {$previous ne "" && [is_hold_buffer [get_property $point pin]]} {
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
      incr count
    }
    set previous $arrival
  }
  if {$count == 0} {
    return ""
  }
  set short [expr {$hold_delay + $::need_margin - $slack}]
  if {$short <= 0} {
    return 0.0
  }
  set mean [expr {$hold_delay / $count}]
  return [expr {double(min($count, int(ceil($short / $mean)))) / $count}]
}

# Both sign-off modes: a buffer counts with the larger share of the two.
set shares {}
set modes {func shift}
foreach mode $modes {
  if {$mode ne $::env(SIGNOFF_MODE)} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(TIMING_SDC)
  }
  foreach buffer $buffers {
    set value [needed_share $buffer]
    if {$value ne ""} {
      dict lappend shares $buffer $value
    }
  }
}

set total {}
set share {}
set spare_paths {}
set untimed {}
foreach buffer $buffers {
  set group [dict get $group_of $buffer]
  dict incr total $group
  if {![dict exists $share $group]} {
    dict set share $group 0.0
  }
  if {![dict exists $shares $buffer]} {
    dict incr untimed $group
    continue
  }
  set value [tcl::mathfunc::max {*}[dict get $shares $buffer]]
  dict set share $group [expr {[dict get $share $group] + $value}]
  if {$value == 0.0} {
    dict incr spare_paths $group
  }
}

set out [open $::env(HOLD_NEED_OUT) w]
set header [format "%-28s %6s %7s %6s %11s %8s" group total needed spare "path meets" untimed]
puts $out $header
puts $header
set sum_total 0
set sum_needed 0
foreach group $groups {
  if {![dict exists $total $group]} {
    continue
  }
  set n [dict get $total $group]
  set needed [expr {int(round([dict get $share $group]))}]
  set meets [expr {[dict exists $spare_paths $group] ? [dict get $spare_paths $group] : 0}]
  set none [expr {[dict exists $untimed $group] ? [dict get $untimed $group] : 0}]
  set line [format "%-28s %6d %7d %6d %11d %8d" $group $n $needed [expr {$n - $needed}] $meets $none]
  puts $out $line
  puts $line
  incr sum_total $n
  incr sum_needed $needed
}
set line "hold buffers: $sum_total, about $sum_needed of them needed by the hold checks of modes [join $modes { and }] at $::env(TIMING_CORNER), with $need_margin ps of slack"
puts $out $line
puts $line
close $out
