# Pachino-CSE engine, capture

source /opt/signoff/sdc.tcl

# Scan clock on the core clock port
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets against the mean clock arrival
# The budgets count from the register nearest the mean clock arrival at every corner of the session, which
# at_mean_arrival picks, so that they follow the tree of each build: sign-off counts every port budget from
# that mean. Once the tree is built the register and its offset from the mean are printed at every corner.
# Sessions that write views or hand-off constraints set ::port_reference_strict, and there an offset beyond
# 0.5 ps stops reading. Before the tree the budgets count from the ideal clock.
set outside [at_mean_arrival scan_clk]
set port_reference {}
if {[llength $outside] == 4} {
  set port_reference [lindex $outside end]
  set reference_means [lindex [::clock_arrival::measure scan_clk] 2]
  set reference_arrivals [::clock_arrival::at_vertex [lindex [$port_reference vertices] 0] rise 1]
  dict for {reference_corner reference_mean} $reference_means {
    if {![dict exists $reference_arrivals scan_clk $reference_corner]} {
      error "port budgets: scan_clk does not reach [get_full_name $port_reference] upright at $reference_corner"
    }
    set reference_offset [expr {[dict get $reference_arrivals scan_clk $reference_corner] - $reference_mean}]
    puts [format "port budgets: %s %+.3f ps from the mean of %.1f ps at %s" [get_full_name $port_reference] \
      [expr {$reference_offset * 1e12}] [expr {$reference_mean * 1e12}] $reference_corner]
    if {abs($reference_offset) > 0.5e-12} {
      set reference_message "port budgets: the register nearest the mean is beyond 0.5 ps of it at $reference_corner"
      if {[info exists ::port_reference_strict] && $::port_reference_strict} {
        error $reference_message
      }
      puts "$reference_message (not judged in this session)"
    }
  }
}
set_input_delay {*}$outside -max 450 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable
# Leave scan_en free in capture, so that its net to every scan flop and clock gate is timed. The test protocol
# changes it at least 2.5 ns before the next scan clock edge (interface specification, section Test ports),
# and the top's share brings it to this pin within 3.5 ns of the edge that opens the held period, which leaves
# 1.5 ns inside the engine. The hold check stays at that edge.
set_input_delay {*}$outside -max 3500 [get_ports scan_en]
