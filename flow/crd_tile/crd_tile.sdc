# times in ps, capacitance in fF
# sign-off reads this file once per mode; the flow reads it with no mode set
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the flow leaves scan_en free, so that the shift paths get hold repair at the
# mission clock, and so does the shift mode, so that scan_en's own paths to
# the SE pins and clock gates are held to the shift budget
if {$mode eq "func"} {
  # the top holds scan_en low outside SCAN_MODE
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads; the abstract views are written without a driving cell,
# which write_timing_model would otherwise add to every arc
if {![info exists ::env(TILE_VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# spine buses: every such port is a flop or one gate from a flop, on both sides
set spine_inputs [get_ports {rst evb_* cfg_* hist_old_* grow_start grow_stop disp_load disp_req}]
set spine_outputs [get_ports {hist_new_* grow_changed grow_done grow_burst disp_valid disp_data[*]}]
set_input_delay {*}$at_clk -max 550 $spine_inputs
set_output_delay {*}$at_clk -max 550 $spine_outputs
set_output_delay {*}$at_clk -min 0 $spine_outputs

# the top's guarantee at each spine input: its earliest arrival flat at FF
# after the reference register's clock, the least of two top builds less 15 ps
# for another build's tree, where that fell under the first budget. The history
# read registers hang on the SRAMs' early clock
set_input_delay {*}$at_clk -min 45 [get_ports {rst evb_valid grow_start disp_load}]
set_input_delay {*}$at_clk -min 30 [get_ports {evb_first cfg_enable cfg_seed[*] cfg_grow[*] cfg_limit[*]}]
set_input_delay {*}$at_clk -min 20 [get_ports {evb_data[*] cfg_hold[*]}]
set_input_delay {*}$at_clk -min 25 [get_ports {hist_old_valid grow_stop disp_req}]
set_input_delay {*}$at_clk -min 15 [get_ports {hist_old_data[*]}]

# growth flags, flop to flop through a channel or across the spine: of the 970 ps,
# 200 are spent in the sending tile and 400 in the receiving one
set flag_inputs [get_ports {flag_n_in[*] flag_s_in[*] flag_e_in[*] flag_w_in[*]}]
set flag_outputs [get_ports {flag_n_out[*] flag_s_out[*] flag_e_out[*] flag_w_out[*]}]
set_input_delay {*}$at_clk -max 570 $flag_inputs
set_output_delay {*}$at_clk -max 770 $flag_outputs
set_output_delay {*}$at_clk -min 0 $flag_outputs

# a neighbour's flag changes no earlier than its own reference register's
# clock, which arrives within 4 ps of this tile's at FF; 6 ps more for another
# build's tree
set_input_delay {*}$at_clk -min -10 $flag_inputs

# scan: 5 ns outside the die and 1 ns in the top while shifting
if {$mode eq "shift"} {
  set scan_budget 6000
} else {
  set scan_budget 550
}
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$at_clk -max $scan_budget $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]
