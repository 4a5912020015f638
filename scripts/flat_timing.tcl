source [file join [file dirname [info script]] read_levels.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $out/summary.txt w]
set problems {}

proc note {text} {
  puts $::summary $text
  puts $text
}

# The negative test redefines the clock under its own name, which keeps the
# port delays and uncertainty that refer to it.
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
  create_clock -name clk -period $::env(FLAT_PERIOD) [get_ports clk]
  set_propagated_clock [get_clocks clk]
}

# session
set period [get_property [get_clocks clk] period]
note "flat timing of $::env(TIMING_TOP), mode $mode, corner $corner"
note [format "period %.1f ps, mean clock arrival at the registers %.1f ps" $period [mean_clock_arrival clk]]
note "[llength [get_cells -hierarchical *]] instances, [llength [all_registers -cells]] registers, partitions [join $block_instances {, }]"

# parasitics
# An output that drives nothing, such as the unused carry of a full adder,
# has no wire to extract.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unloaded 0
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  if {[llength [get_pins -of_objects $net]] == 1} {
    incr unloaded
  } else {
    lappend unannotated $pin_name
  }
}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded nets have no parasitics, such as the one from [lindex $unannotated 0]"
}
note "nets without parasitics: [llength $unannotated], besides $unloaded outputs that drive nothing"

# constraints
with_output_to_variable text {check_setup -verbose}
set text [string trim $text]
if {$text ne ""} {
  lappend problems "check_setup: [lindex [split $text \n] 0]"
}

# every endpoint, by the partition that holds it
proc endpoint_slacks {side instances} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -format end -digits 1 -no_line_splits
  }
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line -> endpoint slack]} {
      continue
    }
    set region top
    regexp {^([^/]+)/} $endpoint -> region
    if {$region ni $instances} {
      set region top
    }
    foreach key [list design $region] {
      if {![dict exists $found $key]} {
        dict set found $key {worst 1e30 tns 0.0 count 0 failing 0}
      }
      dict with found $key {
        set worst [expr {min($worst, $slack)}]
        incr count
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
    }
  }
  return $found
}

set setup [endpoint_slacks max $block_instances]
set hold [endpoint_slacks min $block_instances]
if {![dict exists $setup design] || ![dict exists $hold design]} {
  error "no timed endpoint in $mode at $corner"
}

note ""
note [format "%-14s %10s %10s %9s %10s %10s %9s" "" "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach region [concat design top $block_instances] {
  if {![dict exists $setup $region] || ![dict exists $hold $region]} {
    lappend problems "no timed endpoint in $region"
    continue
  }
  note [format "%-14s %10.1f %10.1f %9d %10.1f %10.1f %9d" $region \
    [dict get $setup $region worst] [dict get $setup $region tns] [dict get $setup $region failing] \
    [dict get $hold $region worst] [dict get $hold $region tns] [dict get $hold $region failing]]
}
foreach {side slacks} [list setup $setup hold $hold] {
  if {[dict get $slacks design worst] < 0} {
    lappend problems [format "%s WNS %.1f ps, TNS %.1f ps over %d endpoints" $side \
      [dict get $slacks design worst] [dict get $slacks design tns] [dict get $slacks design failing]]
  }
}

# worst path of a group, written out whole
set crossings [open $out/crossings.rpt w]

proc worst_path {label side selection} {
  with_output_to_variable text {
    report_checks -path_delay $side {*}$selection -format full_clock_expanded -digits 1 -no_line_splits
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $::crossings "$label, $check\n$text"
  if {![regexp {Startpoint: (\S+).*Endpoint: (\S+).*\n\s*(-?[0-9.]+)\s+slack} $text -> start end slack]} {
    lappend ::problems "$label: no $check path"
    return [list "" "" ""]
  }
  if {$slack < 0} {
    lappend ::problems "$label: $check slack $slack ps from $start to $end"
  }
  return [list $slack $start $end]
}

proc block_pins {instances pattern} {
  get_pins [lmap instance $instances {string cat $instance / $pattern}]
}

# paths across the partitions' edges
set groups [list \
  "fetch in"       -from    [get_ports {fetch*_redirect_valid fetch*_redirect_target[*] fetch*_bundle_ready}] \
  "fetch out"      -to      [get_ports {fetch*_bundle_valid fetch*_bundle_data[*] fetch*_bundle_pc[*] fetch*_bundle_error}] \
  "request out"    -through [block_pins $block_instances req_out_*] \
  "request in"     -through [block_pins $block_instances req_in_*] \
  "return out"     -through [block_pins $block_instances rsp_out_*] \
  "return in"      -through [block_pins $block_instances rsp_in_*] \
  "fill write"     -through [block_pins $block_instances fill_in_*] \
  "fill credit"    -through [block_pins $block_instances fill_credit_return] \
  "configuration"  -through [block_pins $block_instances cfg_*] \
  "block reset"    -through [block_pins $block_instances rst_n] \
  "scan in"        -through [block_pins $block_instances scan_in*] \
  "scan out"       -through [block_pins $block_instances scan_out*] \
  "fill port in"   -from    [get_ports {fill_tvalid fill_tdata[*] fill_tlast fill_tuser}] \
  "fill port out"  -to      [get_ports fill_tready] \
  "reset port"     -from    [get_ports rst_n] \
]

note ""
note [format "%-14s %6s %8s %8s  %s" "path group" pins setup hold "worst setup path"]
foreach {label option objects} $groups {
  lassign [worst_path $label max [list $option $objects]] setup_slack start end
  lassign [worst_path $label min [list $option $objects]] hold_slack
  note [format "%-14s %6d %8s %8s  %s" $label [llength $objects] $setup_slack $hold_slack "$start -> $end"]
}

# each placed copy, into and out of its pins
note ""
note [format "%-14s %10s %10s %10s %10s" partition "setup in" "hold in" "setup out" "hold out"]
foreach instance $block_instances {
  set inputs [get_pins -filter "direction == input" $instance/*]
  set outputs [get_pins -filter "direction == output" $instance/*]
  set slacks {}
  foreach {direction pins} [list in $inputs out $outputs] {
    foreach side {max min} {
      lappend slacks [lindex [worst_path "$instance $direction" $side [list -through $pins]] 0]
    }
  }
  note [format "%-14s %10s %10s %10s %10s" $instance {*}$slacks]
}
close $crossings

# worst paths of the session
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -no_line_splits > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -no_line_splits > $out/hold.rpt

note ""
foreach problem $problems {
  note "FAIL $problem"
}
note "flat timing $mode $corner: [expr {[llength $problems] ? "FAIL" : "PASS"}]"
close $summary
exit [expr {[llength $problems] ? 1 : 0}]
