# synthesis and layout read this file without SIGNOFF_MODE. scan_en then stays
# free at the functional period, so that shift paths are timed and get hold
# repair in the same run. The sign-off modes hold scan_en by case analysis.
set mode none
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1176 [get_ports clk]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan enable is low in functional mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# scan enable is high while the chains shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macro has only a typical view, so its own delay gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# budgets count from the mean clock arrival inside the partition
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# fetch port: the core's budget plus 30 ps of the top's wire from the die edge
set fetch_inputs [get_ports {fetch_redirect_valid fetch_redirect_target[*] fetch_bundle_ready}]
set fetch_outputs [get_ports {fetch_bundle_valid fetch_bundle_data[*] fetch_bundle_pc[*] fetch_bundle_error}]
set_input_delay {*}$outside -max 450 $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max 375 $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# crossbar, fill and configuration pins are registered on both sides. Their
# delays are estimates of the top's share until placed timing of the top
# replaces them.

# return crossbar
set_output_delay {*}$outside -max 850 [get_ports {rsp_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_out_*}]
set_input_delay {*}$outside -max 300 [get_ports {rsp_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {rsp_in_*}]

# request crossbar
set_output_delay {*}$outside -max 600 [get_ports {req_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {req_out_*}]
set_input_delay {*}$outside -max 600 [get_ports {req_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {req_in_*}]

# fill and credit
set_input_delay {*}$outside -max 500 [get_ports {fill_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_in_*}]
set_output_delay {*}$outside -max 500 [get_ports fill_credit_return]
set_output_delay {*}$outside -min 0 [get_ports fill_credit_return]

# configuration and reset
set_input_delay {*}$outside -max 500 [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n}]

# scan ports carry nothing in functional mode and keep a delay there only so
# that no path is left unconstrained. While shifting they get 4 ns each side.
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 500
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
