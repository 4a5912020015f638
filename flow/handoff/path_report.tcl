# slack, clock uncertainty and the external frame of the worst path, in the
# session's time unit; the frame is the arrival at an input port, or the
# required time at an output port
proc path_figures {direction side port} {
  if {$direction eq "input"} {
    set through [list -from [get_ports $port]]
  } else {
    set through [list -to [get_ports $port]]
  }
  # OpenROAD prints reports through its logger, which only a file catches
  close [file tempfile report]
  report_checks {*}$through -path_delay $side -format full -digits 4 > $report
  set file [open $report]
  set text [read $file]
  close $file
  file delete $report
  if {![regexp -- {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no $side path through $port"
  }
  set uncertainty 0.0
  regexp -- {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
  if {$direction eq "input"} {
    if {![regexp -- {-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $text -> frame]} {
      error "$port has no input delay on its $side path"
    }
  } elseif {![regexp -- {(-?[0-9.]+)\s+data required time} $text -> frame]} {
    error "$port has no required time on its $side path"
  }
  return [list $slack [expr {abs($uncertainty)}] $frame]
}
