foreach name {HANDOFF_ODB HANDOFF_SDC HANDOFF_CORNERS HANDOFF_OUT SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach corner $::env(HANDOFF_CORNERS) {
  foreach file [concat $::env(HANDOFF_LIBS_$corner) $::env(HANDOFF_SPEF_$corner)] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
}

# Every corner is loaded, so that the register that the budgets count from
# lies near the mean clock arrival at each of them.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The constraints name that register once the tree is propagated, and the
# file written holds them as plain commands.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)

# Driving cells name no library, so that each corner takes its own, and a
# derate that every corner's copy of a library repeats is kept once.
set file [open $::env(HANDOFF_OUT)]
set lines [split [read -nonewline $file] \n]
close $file
set kept {}
set seen {}
foreach line $lines {
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
}
set file [open $::env(HANDOFF_OUT) w]
puts $file "# mode $::env(SIGNOFF_MODE); times in ps and capacitances in fF, as in the libraries"
puts $file [join $kept \n]
close $file
