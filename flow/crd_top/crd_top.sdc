# times in ps, capacitance in fF
# sign-off reads this file once per mode; the flow reads it with no mode set
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has only a typical view, so its delays and checks carry 10%
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# the flow leaves scan_en free, so that the shift paths get hold repair at the
# mission clock, and so does the shift mode, so that scan_en's own paths to
# the SE pins and clock gates are held to the shift budget
if {$mode eq "func"} {
  # the board holds scan_en low in mission mode
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads; the abstract views are written without a driving cell,
# which write_timing_model would otherwise add to every arc
if {![info exists ::env(TOP_VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_tck [at_mean_arrival tck]

# event stream, west edge
set ev_inputs [get_ports {ev_data[*] ev_valid}]
set_input_delay {*}$at_clk -max 400 $ev_inputs
set_input_delay {*}$at_clk -min 0 $ev_inputs
set_output_delay {*}$at_clk -max 400 [get_ports ev_ready]
set_output_delay {*}$at_clk -min 0 [get_ports ev_ready]

# output stream, east edge
set out_outputs [get_ports {out_data[*] out_valid}]
set_input_delay {*}$at_clk -max 350 [get_ports out_ready]
set_input_delay {*}$at_clk -min 0 [get_ports out_ready]
set_output_delay {*}$at_clk -max 350 $out_outputs
set_output_delay {*}$at_clk -min 0 $out_outputs

# test access port, south edge
set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$at_tck -max 16000 $tap_inputs
set_input_delay {*}$at_tck -min 0 $tap_inputs
set_output_delay {*}$at_tck -max 16000 [get_ports tdo]
set_output_delay {*}$at_tck -min 0 [get_ports tdo]

# scan ports, south edge; in mission mode they keep the stream ports' budget,
# which leaves the tiles' own 550 ps at their scan pins
if {$mode eq "shift"} {
  set scan_budget 5000
} else {
  set scan_budget 400
}
set_input_delay {*}$at_clk -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]

# scan_en settles before a shift starts, so the flow, which times it at the
# mission clock, gives it no outside delay. The shift mode holds it to the
# scan budget, and in func it is held low, so its delay there times nothing
if {$mode eq "flow"} {
  set_input_delay {*}$at_clk -max 0 [get_ports scan_en]
} else {
  set_input_delay {*}$at_clk -max $scan_budget [get_ports scan_en]
}
set_input_delay {*}$at_clk -min 0 [get_ports scan_en]

# resets are asserted asynchronously and released through synchronizers, so
# their paths are bounded to one clk period and have no hold requirement
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# tck and clk are asynchronous; every crossing goes through a two-flop synchronizer
# or is qualified by a synchronized signal, so each is bounded to one clk period
# and has no hold requirement
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
