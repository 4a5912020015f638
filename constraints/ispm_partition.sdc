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
set early_derate 0.95
set_timing_derate -early $early_derate
set_timing_derate -late 1.05

# The macro has only a typical view, so its delays and its own setup and
# hold checks get 10%, each in the pessimistic direction. The timer scales a
# hold requirement by the early check derate, so the early figure for checks
# is 1.10 as well. Flat timing (scripts/read_levels.tcl) takes these lines
# from this file.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# budgets count from the mean clock arrival inside the partition
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Output hold in layout. Sign-off's timer counts an output's -min budget from
# the early clock arrival of the reference register. The layout's timer picks
# another reference register, and counts from its late arrival less the
# common path's pessimism: on run R27's partition it read the hold of 300 of
# the 310 outputs 16.1 ps worse at FF than sign-off (run R29). In layout the
# outputs' -min budgets therefore count from the clock's ideal edge plus the
# early share of the mean clock arrival (the early derate) at the fast
# corner, or at the one corner that a session loads; the layout's timer then
# read them 4.8 ps worse than sign-off at most. Every input reads within
# 1.3 ps of sign-off either way. The sign-off modes read the budgets as given.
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

# The top's share of each crossing in ps, late for -max and early for -min,
# for every class of pin. They come from the routed top read with the
# partition's timing views in all eight places (the make target budgets,
# scripts/crossbar_budgets.tcl): the worst late share plus 25 ps, rounded up
# to 25 ps, and the worst early share less 10 ps, rounded down to 25 ps and
# never above zero. The early shares count from the early clock arrival at
# the reference register, from which sign-off reads these -min figures. The
# -max figures were derived again from the top whose repair no longer pads
# met hold paths (run R15); the -min figures are those of run R12, but for
# the fetch outputs and for the crossbar and credit outputs. The fetch
# outputs' -40 is set, not derived: counted from that arrival, their worst
# early share was -33.4 ps on run R30's top and -22.0 to -33.5 ps in the
# trials of run R34, and the rule's -50 cost each partition about 150 more
# hold buffers on these outputs (trial E11). The crossbar and credit
# outputs' -35 (run R29) is set as well: the partition promises the top to
# hold them 35 ps longer than a -min of 0 asks. Their output registers held them 51 ps or more longer in
# sign-off at FF (run R27), and the top takes the promise as credit. The top
# is laid out against the partition's budget view, whose port arcs these
# figures set, so its shares keep to them. The fetch budgets
# hold the top's 420 and 345 ps, the top's wire and buffers to the die edge,
# and the offset between the top's mean clock arrival and this partition's.
# Every crossbar, fill and configuration pin is registered on both sides. The
# specification's port budget table gives the measured shares beside these
# figures.
set share_max_fetch_in 550
set share_min_fetch_in -25
set share_max_fetch_out 450
set share_min_fetch_out -40
set share_max_rsp_out 775
set share_min_rsp_out -35
set share_max_rsp_in 325
set share_min_rsp_in 0
set share_max_req_out 675
set share_min_req_out -35
set share_max_req_in 700
set share_min_req_in 0
set share_max_fill_in 525
set share_min_fill_in 0
set share_max_credit 400
set share_min_credit -35
set share_max_cfg 500
set share_min_cfg 0
set share_max_rst 275
set share_min_rst 0

# fetch port
set fetch_inputs [get_ports {fetch_redirect_valid fetch_redirect_target[*] fetch_bundle_ready}]
set fetch_outputs [get_ports {fetch_bundle_valid fetch_bundle_data[*] fetch_bundle_pc[*] fetch_bundle_error}]
set_input_delay {*}$outside -max $share_max_fetch_in $fetch_inputs
set_input_delay {*}$outside -min $share_min_fetch_in $fetch_inputs
set_output_delay {*}$outside -max $share_max_fetch_out $fetch_outputs
set_output_delay {*}$output_hold_outside -min [expr {$share_min_fetch_out - $output_hold_offset}] $fetch_outputs

# return crossbar
set_output_delay {*}$outside -max $share_max_rsp_out [get_ports {rsp_out_*}]
set_output_delay {*}$output_hold_outside -min [expr {$share_min_rsp_out - $output_hold_offset}] [get_ports {rsp_out_*}]
set_input_delay {*}$outside -max $share_max_rsp_in [get_ports {rsp_in_*}]
set_input_delay {*}$outside -min $share_min_rsp_in [get_ports {rsp_in_*}]

# request crossbar
set_output_delay {*}$outside -max $share_max_req_out [get_ports {req_out_*}]
set_output_delay {*}$output_hold_outside -min [expr {$share_min_req_out - $output_hold_offset}] [get_ports {req_out_*}]
set_input_delay {*}$outside -max $share_max_req_in [get_ports {req_in_*}]
set_input_delay {*}$outside -min $share_min_req_in [get_ports {req_in_*}]

# fill and credit
set_input_delay {*}$outside -max $share_max_fill_in [get_ports {fill_in_*}]
set_input_delay {*}$outside -min $share_min_fill_in [get_ports {fill_in_*}]
set_output_delay {*}$outside -max $share_max_credit [get_ports fill_credit_return]
set_output_delay {*}$output_hold_outside -min [expr {$share_min_credit - $output_hold_offset}] [get_ports fill_credit_return]

# configuration and reset
set_input_delay {*}$outside -max $share_max_cfg [get_ports {cfg_*}]
set_input_delay {*}$outside -min $share_min_cfg [get_ports {cfg_*}]
set_input_delay {*}$outside -max $share_max_rst [get_ports rst_n]
set_input_delay {*}$outside -min $share_min_rst [get_ports rst_n]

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
set_output_delay {*}$output_hold_outside -min [expr {0 - $output_hold_offset}] [get_ports {scan_out[*]}]
