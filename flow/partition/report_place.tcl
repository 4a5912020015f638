source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PLACE_STAGE)
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$stage.timing.rpt
set block [ord::get_db_block]

# cells and threshold voltage mix, without physical-only cells
set cells 0
set area 0.0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}

# worst slacks over both corners, which the timer gives in seconds
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "placed %s: %d cells (%d scan flops, %.1f%% SLVT), %.1f um2; setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
  $stage $cells $flops [expr {100.0 * $slvt / $cells}] $area $wns $tns $hold]

# paths at the slow corner, hold at both
report_checks -path_delay max -scenes WC -group_path_count 20 -format end > $report
report_checks -path_delay max -scenes WC -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {$stage eq "3_place"} {
  write_def $::env(RESULTS_DIR)/3_place.def

  # the equivalence netlist leaves out the scan outputs, which the RTL ties
  # low. The database is not written again after this.
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.equiv.v
}
