source $::env(SCRIPTS_DIR)/load.tcl
# one corner per session, since with several loaded every view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(CORNERS)
set stage $::env(ABSTRACT_STAGE)

# the constraints leave out the driving cells, which the model would count
# into every arc
file copy -force $::env(ABSTRACT_SDC) $::env(RESULTS_DIR)/$stage.abstract.sdc
load_design $stage.odb $stage.abstract.sdc

# parasitics from the final extraction once routed
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# the model carries the partition's own insertion delay from its clock pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ispm_partition_$corner \
  $::env(VIEWS_DIR)/ispm_partition_$corner.lib

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/ispm_partition.lef
}

# the partition's slack at each port, from which the top's budget view is made
if {[info exists ::env(PORT_SLACKS)] && $::env(PORT_SLACKS) ne ""} {
  source [file join [file dirname [info script]] port_slacks.tcl]
}
