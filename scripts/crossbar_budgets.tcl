# The top's share of each crossing at the partition's pins, read from the
# routed top with the partition as its timing view, one corner a session.
#
# For an input pin, the share is the late arrival at the pin less the mean
# clock arrival inside that partition. For an output pin, it is the time from
# the pin's late required time to the next edge at that mean, less the setup
# uncertainty, which the partition's own constraints apply again. These are
# the figures that the partition's set_input_delay -max and set_output_delay
# -max stand for. The early side gives the figures that -min stands for,
# counted from the early point below: the early arrival less that point at an
# input, and that point plus the hold uncertainty less the early required
# time at an output.
#
# The mean inside a partition is the arrival at its clock pin plus the mean
# insertion delay of its registers, BUDGET_INSERTION (ps, from the partition's
# own session at the same corner). The early shares count instead from the
# clock pin plus BUDGET_INSERTION_EARLY, the early arrival at the register
# from which the partition's constraints count the budgets (at_mean_arrival):
# sign-off reads a -min budget from there, so that is what the partition's
# own sign-off holds it to. It lies about 5% of the insertion delay ahead of
# the mean. The late shares keep counting from the mean, ahead of the late
# arrival from which sign-off reads a -max budget.
source [file join [file dirname [info script]] read_levels.tcl]

foreach name {BUDGET_OUT BUDGET_INSERTION BUDGET_INSERTION_EARLY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(TIMING_CORNER)
set insertion $::env(BUDGET_INSERTION)
set insertion_early $::env(BUDGET_INSERTION_EARLY)
foreach {name value} [list BUDGET_INSERTION $insertion BUDGET_INSERTION_EARLY $insertion_early] {
  if {![string is double -strict $value]} {
    error "$name is not a number: $value"
  }
}

# pin classes as the partition's constraints name them
set classes {
  fetch_in  input  {fetch_redirect_valid fetch_redirect_target* fetch_bundle_ready}
  fetch_out output {fetch_bundle_valid fetch_bundle_data* fetch_bundle_pc* fetch_bundle_error}
  rsp_out   output {rsp_out_*}
  rsp_in    input  {rsp_in_*}
  req_out   output {req_out_*}
  req_in    input  {req_in_*}
  fill_in   input  {fill_in_*}
  credit    output {fill_credit_return}
  cfg       input  {cfg_*}
  rst       input  {rst_n}
}

# the partitions, each as its timing view
set block_instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ispm_partition" *] {get_full_name $cell}]]
if {[llength $block_instances] != 8} {
  error "ispm_top holds [llength $block_instances] partitions, not 8"
}

# every functional pin of the partition falls in exactly one class
set first [lindex $block_instances 0]
foreach pin [get_pins $first/*] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "clk" || [string match scan_* $name]} {
    continue
  }
  set found 0
  foreach {class direction patterns} $classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr found
      }
    }
  }
  if {$found != 1} {
    error "$first/$name falls in $found pin classes"
  }
}

set period [get_property [get_clocks clk] period]
# the uncertainty that the partition's constraints apply
set setup_uncertainty 35.0
set hold_uncertainty 10.0

# "(clk ^) r early:late f early:late" as report_arrival and report_required
# print it, for the rising clock edge
proc clock_line {command pin} {
  with_output_to_variable text {$command -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> re rl fe fl]} {
    error "$command [get_full_name $pin]: no rising clock line in '[string trim $text]'"
  }
  return [list $re $rl $fe $fl]
}

# early and late required time at an output pin, for the rising clock edge:
# the greatest early and the least late of rise and fall
proc required_pair {text name} {
  if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> re rl fe fl]} {
    error "report_required $name: no rising clock line in '[string trim $text]'"
  }
  set early {}
  set late {}
  foreach {e l} [list $re $rl $fe $fl] {
    if {[string is double -strict $e]} {
      lappend early $e
    }
    if {[string is double -strict $l]} {
      lappend late $l
    }
  }
  if {![llength $early] || ![llength $late]} {
    error "report_required $name: no required time in '[string trim $text]'"
  }
  return [list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
}

proc clock_pin_arrival {instance} {
  set pin [get_pins $instance/clk]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "$instance/clk has no rising clock arrival"
  }
  return [expr {($early + $late) / 2}]
}

set out [open $::env(BUDGET_OUT) w]
puts $out "# corner $corner, period $period ps, partition insertion $insertion ps, early $insertion_early ps"
puts $out "# instance class pin late_share early_share"
foreach instance $block_instances {
  set pin_arrival [clock_pin_arrival $instance]
  set mean [expr {$pin_arrival + $insertion}]
  set early_reference [expr {$pin_arrival + $insertion_early}]
  foreach {class direction patterns} $classes {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins $instance/$pattern]
    }
    if {![llength $pins]} {
      error "$instance has no pin of class $class"
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne $direction} {
        error "[get_full_name $pin] is not an $direction"
      }
      if {$direction eq "input"} {
        lassign [clock_line report_arrival $pin] re rl fe fl
        set late [expr {max($rl, $fl) - $mean}]
        set early [expr {min($re, $fe) - $early_reference}]
      } else {
        # late required: the least of rise and fall; early: the greatest
        with_output_to_variable text {report_required -digits 3 $pin}
        lassign [required_pair $text [get_full_name $pin]] early_required late_required
        set late [expr {$period + $mean - $late_required - $setup_uncertainty}]
        set early [expr {$early_reference + $hold_uncertainty - $early_required}]
      }
      puts $out [format "%s %s %s %.1f %.1f" $instance $class [get_full_name $pin] $late $early]
    }
  }
}
puts $out "# end"
close $out
