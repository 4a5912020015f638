foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIBS HANDOFF_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# One corner a session, since with several loaded every view takes the slow
# corner's clock-to-output and hides hold misses in the cluster. The
# partitions stand in the top as their own views of the same corner.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The constraints leave out the driving cells, which the model would count
# into every arc.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the model carries the block's own insertion delay from its clock pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ispm_top_$corner \
  $::env(HANDOFF_VIEWS)/ispm_top_$corner.lib

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_VIEWS)/ispm_top.lef
}
