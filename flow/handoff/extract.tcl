foreach name {HANDOFF_ODB HANDOFF_RCX_RULES HANDOFF_CORNER HANDOFF_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_RCX_RULES)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

read_db $::env(HANDOFF_ODB)

# The database carries the kit's via resistances from the flow. Each corner
# reads the first model of its own rules file, and the kit's one file has
# no other.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
