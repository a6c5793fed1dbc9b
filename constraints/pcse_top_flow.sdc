# Pachino-CSE top, all modes for the flow

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Staggered scan clocks
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports scan_clk3]
set scan_clocks [get_clocks scan_clk*]
set_clock_uncertainty -setup 27 $scan_clocks
set_clock_uncertainty -hold 8 $scan_clocks

# Add 100 ps of tester skew between any two scan clock pins, as in the shift constraints
foreach launch {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  foreach capture {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    if {$launch eq $capture} {
      continue
    }
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 127
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 108
  }
}

# Keep clk apart from the scan clocks because the clock multiplexers pass one or the other, never both
set_clock_groups -logically_exclusive -group [get_clocks clk] -group $scan_clocks

# test_mode and scan_en stay free here, so that shift and capture paths are repaired alongside the functional ones.
# Drop the paths from test_mode because it is static for a whole test and settles before any clock runs.
set_false_path -from [get_ports test_mode]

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
set outside [at_mean_arrival clk]

# Locator intake
set_input_delay {*}$outside -max 400 [get_ports -filter "direction == input" loc_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" loc_*]
set_output_delay {*}$outside -max 360 [get_ports -filter "direction == output" loc_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" loc_*]

# Data in
set_input_delay {*}$outside -max 450 [get_ports -filter "direction == input" din_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" din_*]
set_output_delay {*}$outside -max 360 [get_ports -filter "direction == output" din_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" din_*]

# Corrected data out
set_output_delay {*}$outside -max 360 [get_ports -filter "direction == output" dout_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" dout_*]
set_input_delay {*}$outside -max 450 [get_ports -filter "direction == input" dout_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" dout_*]

# Bound the asynchronous reset to one clock period from the pin to the synchronizer, and drop its hold check because the synchronizer takes it at any phase
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan chains by group: u_engine<g> takes scan_in[g*NP +: NP], and the top's own chains, which shift with group 0, take the rest
set engine_chains [llength [get_pins u_engine0/scan_in*]]
set top_first [expr {4 * $engine_chains}]
set top_last [expr {[llength [get_ports scan_in*]] - 1}]
for {set group 0} {$group < 4} {incr group} {
  set first [expr {$group * $engine_chains}]
  set last [expr {$first + $engine_chains - 1}]
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs [get_ports scan_in\[$chain\]]
    lappend scan_outputs [get_ports scan_out\[$chain\]]
  }
  if {$group == 0} {
    for {set chain $top_first} {$chain <= $top_last} {incr chain} {
      lappend scan_inputs [get_ports scan_in\[$chain\]]
      lappend scan_outputs [get_ports scan_out\[$chain\]]
    }
  }
  set outside [at_mean_arrival scan_clk$group]
  set_input_delay {*}$outside -max 1000 $scan_inputs
  set_output_delay {*}$outside -max 1000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  # Groups 1 to 3 clock no register of the top, so their inputs count from the clock pin. In pass 7 the
  # clock reached the engine pins about 34 ps later on the routed wires than on the global route, and
  # scan_in[19] to u_engine1 read -18.9 ps of hold at sign-off after the flow had met it within its 15 ps
  # margin. Here alone, the flow's hold repair is asked for 25 ps more on those inputs; sign-off's shift
  # constraints keep -min 0.
  set_input_delay {*}$outside -min [expr {$group > 0 ? -25 : 0}] $scan_inputs

  # A group's scan ports follow its own scan clock, which stays low in capture, where scan_clk0 clocks the
  # group instead. Drop the paths between these ports and scan_clk0, which no mode has. The capture
  # constraints time the same ports against scan_clk0.
  if {$group > 0} {
    set_false_path -from [get_clocks scan_clk0] -to $scan_outputs
    set_false_path -from $scan_inputs -to [get_clocks scan_clk0]
  }
}

# Scan enable
# The test protocol changes scan_en only while every scan clock is held low for a period, at least 2.5 ns
# before the next scan clock edge (interface specification, section Test ports). Counted from the group 0
# edge that opens the held period, the pin moves at most 2.5 ns later, and the next edge is the next group 0
# edge, 5 ns after it: the capture pulse, or the first shift edge. The capture constraints time the same
# window at sign-off.
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -max 2500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# After the held period the first edge of group g comes g x 1.25 ns after the group 0 edge, one period after
# the edge that the timer pairs with the launch by default (g x 1.25 ns after launch, inside the held
# period, where no group clock rises). So groups 1 to 3 are timed at their second edge, and their hold check
# stays at the launch edge.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]

# The selects of the clock multiplexers must settle before the next scan clock edge reaches the
# multiplexer, so check each select against the clock input that it gates. B2 and C2 take the shift and
# capture selects, and A2 takes only test_mode, which is static.
foreach mux [get_cells u_clkmux_*.u_cell] {
  set mux_name [get_full_name $mux]
  set_data_check -rise_from [get_pins $mux_name/B1] -to [get_pins $mux_name/B2] -setup 0
  set_data_check -rise_from [get_pins $mux_name/C1] -to [get_pins $mux_name/C2] -setup 0
}

# A data check is a zero-cycle check, which pairs a select with the same edge of scan_clk0. Move it to the
# next edge, the one after the held period, as for the registers. For registers on scan_clk0 this is the
# default, and the selects of groups 1 to 3 take the multicycle of their clocks above.
set_multicycle_path -setup 1 -from [get_ports scan_en] -to [get_clocks scan_clk0]
