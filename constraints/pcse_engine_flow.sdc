# Pachino-CSE engine, flow constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Leave scan_en free, so that the flow also repairs hold on the shift paths

# Port drive and load, and on-chip variation
# The hand-off views are written without the driving cell and the derates, because write_timing_model
# would add the driver's delay to every arc and the top applies its own derates to the engine's arcs.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # The SRAM has a typical view only, so its own delays carry twice the derate
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
}

# Port budgets against the mean clock arrival
# The budgets count from the register nearest the mean clock arrival at every corner of the session, which
# at_mean_arrival picks, so that they follow the tree of each build: sign-off counts every port budget from
# that mean. Once the tree is built the register and its offset from the mean are printed at every corner.
# Sessions that write views or hand-off constraints set ::port_reference_strict, and there an offset beyond
# 0.5 ps stops reading. Before the tree the budgets count from the ideal clock.
set outside [at_mean_arrival clk]
set port_reference {}
if {[llength $outside] == 4} {
  set port_reference [lindex $outside end]
  set reference_means [lindex [::clock_arrival::measure clk] 2]
  set reference_arrivals [::clock_arrival::at_vertex [lindex [$port_reference vertices] 0] rise 1]
  dict for {reference_corner reference_mean} $reference_means {
    if {![dict exists $reference_arrivals clk $reference_corner]} {
      error "port budgets: clk does not reach [get_full_name $port_reference] upright at $reference_corner"
    }
    set reference_offset [expr {[dict get $reference_arrivals clk $reference_corner] - $reference_mean}]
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
# The test protocol changes scan_en only while every scan clock is held low for a period, at least 2.5 ns
# before the next scan clock edge (interface specification, section Test ports). The top's share reaches
# this pin at most 3.5 ns after the edge that opens the held period, which leaves 1.5 ns to the next edge
# inside the engine, as the capture constraints time it at sign-off. Here the clock is clk, so the next
# scan edge is taken as the fifth clk edge (4,545 ps) and the pin's delay as 3,045 ps, the same 1.5 ns.
# The hold check stays at the launch edge, since scan_en changes a whole period after the last edge.
set_input_delay {*}$outside -max 3045 [get_ports scan_en]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
