foreach name {HANDOFF_LEFS HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_PORTS HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) \
    $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
source [file join [file dirname [info script]] path_report.tcl]

# The top as sign-off timed it: its netlist, the partitions by their views,
# and sign-off's own parasitics and constraints of one mode and corner. Those
# constraints are written in ns and fF.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ispm_top
read_spef $::env(HANDOFF_SPEF)
set_cmd_units -time ns -capacitance fF
read_sdc $::env(HANDOFF_SDC)

# the worst path through each port, late and early, in ps
set out [open $::env(HANDOFF_OUT) w]
foreach port $::env(HANDOFF_PORTS) {
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    lassign [path_figures $direction $side $port] slack uncertainty frame
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $port $direction $side \
      [expr {$slack * 1000}] [expr {$uncertainty * 1000}] [expr {$frame * 1000}]]
  }
}
puts $out [format "period\t%.1f" [expr {[get_property [get_clocks clk] period] * 1000}]]
close $out
