# Synthesis and layout read this file without SIGNOFF_MODE. scan_en then stays
# free at the functional period, so that shift paths get hold repair as well.
set mode none
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set early_derate 0.95
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay $early_derate
set_timing_derate -late -net_delay 1.05

# scan_en is low in functional mode and high while the chains shift, as the
# interface specification requires in its section Scan.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# port loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Output hold in layout, as in the partition's constraints: sign-off counts an
# output's -min from the early clock arrival of the reference register, and
# the layout's timer from another register's late arrival less the common
# path's pessimism, which read the partition's outputs 16 ps worse (run R29).
# In layout the outputs' -min therefore counts from the clock's ideal edge
# plus the early share of the mean clock arrival at the fast corner, or at the
# one corner that a session loads. The sign-off modes read it as given.
set output_hold_outside $outside
set output_hold_offset 0.0
if {$mode eq "none" && [llength $outside] > 2} {
  set hold_corner {}
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1 && "BC" in $::env(CORNERS)} {
    set hold_corner BC
  }
  set output_hold_outside [list -clock clk]
  set output_hold_offset [expr {$early_derate * [mean_clock_arrival clk {*}$hold_corner]}]
}

# Layout holds every input that the top's own registers capture 25 ps past
# the mean edge. Flat timing counts the budgets from the mean of all
# registers, the partitions' included, which the tree leaves about 23 ps (FF)
# and 32 ps (SS) ahead of the top's own registers, so an input that held here
# by less could fail there. The fetch inputs run to the partitions' pins, where
# the partition's budget view holds them to the partition's own -min budget.
set input_hold 0
if {$mode eq "none"} {
  set input_hold -25
}

# fetch ports
set fetch_inputs [get_ports {fetch*_redirect_valid fetch*_redirect_target* fetch*_bundle_ready}]
set fetch_outputs [get_ports {fetch*_bundle_valid fetch*_bundle_data* fetch*_bundle_pc* fetch*_bundle_error}]
set_input_delay {*}$outside -max 420 $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max 345 $fetch_outputs
set_output_delay {*}$output_hold_outside -min [expr {0 - $output_hold_offset}] $fetch_outputs

# fill port
set fill_inputs [get_ports {fill_tvalid fill_tdata* fill_tlast fill_tuser}]
set_input_delay {*}$outside -max 600 $fill_inputs
set_input_delay {*}$outside -min $input_hold $fill_inputs
set_output_delay {*}$outside -max 600 [get_ports fill_tready]
set_output_delay {*}$output_hold_outside -min [expr {0 - $output_hold_offset}] [get_ports fill_tready]

# reset, budgeted as the fill port beside it
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min $input_hold [get_ports rst_n]

# Scan ports carry nothing in functional mode, where they keep a delay only so
# that no path is left unconstrained. Each side takes a fifth of the period.
set scan_budget [expr {$period / 5}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min $input_hold $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$output_hold_outside -min [expr {0 - $output_hold_offset}] [get_ports scan_out*]
