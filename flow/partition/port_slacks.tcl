# The partition's own slack at each functional port, for each edge, in the
# session that writes the corner's timing view: setup slack (max) and hold
# slack (min) against the port budgets of the partition's constraints. The
# top's budget view (scripts/budget_view.py) moves the view's arcs by these
# figures, so that the top, laid out against it, keeps to the budgets and not
# to what the partition has left over. A port with no constrained path gets
# "-". Written to PORT_SLACKS.
#
# The budgets count from the mean clock arrival of the built tree, which the
# constraints take only once they are read with the tree built.
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACKS_SDC)
set_propagated_clock [all_clocks]
# The view's setup and hold constraints change with the slew at the pin, and
# the slacks are taken at 20 ps, about what the top's buffers give there, so
# that the moved arcs match the budgets at that slew.
set_input_transition 20 [get_ports * -filter "direction == input"]
set slack_file [open $::env(PORT_SLACKS) w]
puts $slack_file "# corner $::env(CORNERS)"
puts $slack_file "# port max_rise max_fall min_rise min_fall (ps)"
foreach port [lsort -dictionary [lmap p [get_ports *] {get_full_name $p}]] {
  if {$port eq "clk" || [string match scan_* $port]} {
    continue
  }
  set fields [list $port]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property [get_ports $port] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set value -
    }
    lappend fields $value
  }
  puts $slack_file [join $fields " "]
}
puts $slack_file "# end"
close $slack_file
