foreach name {TIMING_LIBS TIMING_NETLISTS TIMING_TOP TIMING_SPEF TIMING_SDC SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(TIMING_LIBS) $::env(TIMING_NETLISTS) $::env(TIMING_SPEF) $::env(TIMING_SDC)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# one corner a session
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# every level as its routed netlist
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# The partition netlist is one for all eight places, so its own SPEF serves
# every copy, mirrored ones included.
read_spef $::env(TIMING_SPEF)
set block_instances {}
if {[info exists ::env(TIMING_BLOCK)] && $::env(TIMING_BLOCK) ne ""} {
  set block_spef $::env(TIMING_BLOCK_SPEF)
  if {![file readable $block_spef]} {
    error "$block_spef is missing"
  }
  set block_instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(TIMING_BLOCK)" *] {get_full_name $cell}]]
  if {![llength $block_instances]} {
    error "$::env(TIMING_TOP) holds no instance of $::env(TIMING_BLOCK)"
  }
  foreach instance $block_instances {
    read_spef -path $instance $block_spef
  }
}

# The constraints find the mean clock arrival at the registers, so they are
# read once the tree is propagated and the wires are annotated.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# The top's constraints see no SRAM. Where the partition is read as its
# netlist, its SRAMs take the derates that the partition's constraints give
# them, read from that file's set_timing_derate lines on the macro's
# library cell.
set sram_instances [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128" *]
if {[llength $sram_instances]} {
  if {![info exists ::env(TIMING_SRAM_SDC)] || ![file readable $::env(TIMING_SRAM_SDC)]} {
    error "TIMING_SRAM_SDC is not set or not readable"
  }
  set file [open $::env(TIMING_SRAM_SDC)]
  set sram_derates 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_timing_derate\s.*fakeram_256x128} $line]} {
      eval $line
      incr sram_derates
    }
  }
  close $file
  if {$sram_derates != 4} {
    error "$::env(TIMING_SRAM_SDC) gives $sram_derates derates on the SRAM, not 4"
  }
  puts "SRAM derates: $sram_derates lines of $::env(TIMING_SRAM_SDC) on [llength $sram_instances] macros"
}
