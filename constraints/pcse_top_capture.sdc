# Pachino-CSE top, scan capture

# Capture clock
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
set_clock_uncertainty -setup 27 [get_clocks scan_clk0]
set_clock_uncertainty -hold 8 [get_clocks scan_clk0]

# Hold test_mode in capture, so that every clock multiplexer passes a scan clock and the reset synchronizer is bypassed
set_case_analysis 1 [get_ports test_mode]

# Hold the other scan clocks low, as the tester does in capture, where scan_clk0 clocks every group
set_case_analysis 0 [get_ports {scan_clk1 scan_clk2 scan_clk3}]

# Cut the shift input of the two group 0 multiplexers, whose B and C inputs both carry scan_clk0. The capture
# pulse comes with scan_en low and so passes C alone, and without the cut every register below them would see
# the clock twice, on arcs of different delay.
set_disable_timing -from B1 -to Y [get_cells {u_clkmux_top.u_cell u_clkmux_engine0.u_cell}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the queue SRAMs by 10% because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk0]

# Every port follows the tester, a fifth of the scan period either side
set test_inputs [get_ports -filter "direction == input" {loc_* din_* dout_* scan_in* rst_n}]
set test_outputs [get_ports -filter "direction == output" {loc_* din_* dout_* scan_out*}]
set_input_delay {*}$outside -max 1000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 1000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Scan enable
# Leave scan_en free in capture, so that its net to the scan flops, the clock gates, the engines and the
# multiplexer selects is timed. The test protocol changes it at least 2.5 ns before the next scan clock edge
# (interface specification, section Test ports). Counted from the scan_clk0 edge that opens the held period,
# the pin moves at most 2.5 ns later, and the next edge is the next scan_clk0 edge, 5 ns after it. The hold
# check stays at the first edge.
set_input_delay {*}$outside -max 2500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Check each multiplexer select against the clock input that it gates, since the select must settle before
# the next scan clock edge reaches the multiplexer. C2 takes the capture select of every group, and B2 the
# shift select, whose clock in this mode is scan_clk0 in group 0 alone.
foreach mux [get_cells u_clkmux_*.u_cell] {
  set mux_name [get_full_name $mux]
  set_data_check -rise_from [get_pins $mux_name/C1] -to [get_pins $mux_name/C2] -setup 0
}
foreach mux_name {u_clkmux_top.u_cell u_clkmux_engine0.u_cell} {
  set_data_check -rise_from [get_pins $mux_name/B1] -to [get_pins $mux_name/B2] -setup 0
}
# A data check is a zero-cycle check, so move the select checks to the next scan_clk0 edge, the one after the
# held period, since scan_en moves only after the edge that opens it. For registers this is the default.
set_multicycle_path -setup 1 -from [get_ports scan_en] -to [get_clocks scan_clk0]
