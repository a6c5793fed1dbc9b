# Shift power of each instance

# Fetch a setting from run.sh
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "shift_ir: $name is not set; start the map with tests/shift_ir/run.sh"
  }
  return $::env($name)
}

# Stop on a file that is not there
proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "shift_ir: missing file $path"
  }
}

set level [setting SHIFT_IR_LEVEL]
set out [setting SHIFT_IR_DIR]
set odb [setting SHIFT_IR_ODB]
set spef [setting SHIFT_IR_SPEF]
set sdc [setting SHIFT_IR_SDC]
set period_ns [setting SHIFT_IR_PERIOD_NS]
set toggle [setting SHIFT_IR_TOGGLE]
set access_rate [setting SHIFT_IR_SRAM_ACCESS_RATE]
set functional_period_ns [setting SHIFT_IR_FUNCTIONAL_PERIOD_NS]
set sram_mw [setting SHIFT_IR_SRAM_MW]
set trial [setting SHIFT_IR_TRIAL]
if {$trial ni {"" place}} {
  error "shift_ir: SHIFT_IR_TRIAL=$trial is not known, only place is"
}
foreach path [list $odb $sdc] {
  need_file $path
}
if {$trial eq ""} {
  need_file $spef
}

# Mend the clock gate's falling arc
# With SE held at 1 (shift), the when condition on the ICG's first falling arc makes OpenSTA pass no rising
# edge, so every register behind a gate would lose its clock and its clock power. A run-time copy drops that
# condition and leaves the tables as they are.
file mkdir $out/liberty
set libs {}
foreach lib [setting SHIFT_IR_LIBS] {
  need_file $lib
  if {[file extension $lib] eq ".lib"} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[string first clock_gating_integrated_cell $text] >= 0} {
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$mended == 0} {
        error "shift_ir: $lib has clock gates but no falling arc to mend"
      }
      set lib $out/liberty/[file tail $lib]
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
      puts "shift_ir: mended $mended clock gate arcs in [file tail $lib]"
    }
  }
  lappend libs $lib
}

# Read the Liberty, the layout and its parasitics
# Message 1212 is the kit's own timing groups on output pins.
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
puts "shift_ir: read [llength $libs] Liberty files of the typical corner"
read_db $odb
puts "shift_ir: read $odb"
if {$trial eq ""} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ne "" && $divider ne "/"} {
    sta::set_path_divider $divider
  }
  read_spef $spef
  sta::set_path_divider /
  puts "shift_ir: read $spef"
}

# Read the shift constraints with the tree marked as built
set ::clock_tree_built 1
read_sdc $sdc
puts "shift_ir: read $sdc"

# Estimate a trial's parasitics from the placement
# The estimate takes each net's length from its pins' locations, so an unplaced instance stops the session.
if {$trial eq "place"} {
  set unplaced {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![$instance isPlaced]} {
      lappend unplaced [$instance getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "shift_ir: [llength $unplaced] instances of $odb are not placed, first [lindex $unplaced 0]"
  }
  source [setting SHIFT_IR_PLATFORM]/setRC.tcl
  estimate_parasitics -placement
  puts "shift_ir: TRIAL parasitics estimated from the placement with the kit's wire RC, not a sign-off figure"

  # Build a quick clock tree, as for the trial abstract
  # Before the tree, one clock gate or clock multiplexer drives thousands of clock pins. OpenSTA caps a pin's
  # toggle rate at one over its slew, so those registers would lose most of their clock power, and the driver
  # would draw the whole net's switching power at one point of the map. The tree's buffers are legalized
  # onto the rows, where their supply pins meet the rails, and the database is written for the grid sessions.
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
  detailed_placement
  global_connect
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  write_db $out/trial.odb
  puts "shift_ir: TRIAL quick clock tree built, [llength [get_cells -quiet clkbuf_*]] tree buffers, database $out/trial.odb"
}

# Check the scan clocks
# Activity is given per period of the fastest clock, so every clock must run at the shift period.
set clock_names {}
foreach clock [all_clocks] {
  set clock_period_ns [expr {[$clock period] * 1e9}]
  if {abs($clock_period_ns - $period_ns) > 1e-6} {
    error "shift_ir: clock [get_name $clock] has a period of $clock_period_ns ns, not the shift period of $period_ns ns"
  }
  lappend clock_names [get_name $clock]
}
if {[llength $clock_names] == 0} {
  error "shift_ir: $sdc defines no clock"
}
puts "shift_ir: clocks [join $clock_names {, }] at $period_ns ns"

# Sort the pins into clock, constant and data pins
# Pins held by case analysis (scan_en, test_mode) or by tie cells do not toggle. set_power_activity -global
# would override them, so every pin is named.
set clock_pins 0
set low_pins {}
set high_pins {}
set data_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    incr clock_pins
    continue
  }
  switch [sta::pin_sim_logic_value $pin] {
    0 { lappend low_pins $pin }
    1 { lappend high_pins $pin }
    default { lappend data_pins $pin }
  }
}
set held_ports {}
foreach port [all_inputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value eq "0" || $value eq "1"} {
    lappend held_ports $port $value
  }
}

# Set the shift activity
# Every data pin toggles in the given share of shift cycles, and each clock pin twice a cycle.
set_power_activity -input -activity $toggle -duty 0.5
set held_names {}
foreach {port value} $held_ports {
  set_power_activity -input_ports $port -activity 0 -duty $value
  lappend held_names [get_full_name $port]
}
set_power_activity -pins $data_pins -activity $toggle -duty 0.5
if {[llength $low_pins] > 0} {
  set_power_activity -pins $low_pins -activity 0 -duty 0
}
if {[llength $high_pins] > 0} {
  set_power_activity -pins $high_pins -activity 0 -duty 1
}
puts [format "shift_ir: data toggle %.0f%% of shift cycles on %d data pins, %d clock pins, %d pins held by ties and %s" \
  [expr {100 * $toggle}] [llength $data_pins] $clock_pins [expr {[llength $low_pins] + [llength $high_pins]}] \
  [join $held_names {, }]]

# Open the gated clocks
# OpenSTA derives a gated clock's activity from the gate's enable and ignores SE, so it counts the registers
# behind a gate at less than their clock's activity. scan_en holds every gate open in shift, so each pin of a gated
# clock network takes the full clock activity.
set gated_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [lindex [get_property $pin activity] 2] ne "clock"} {
    lappend gated_pins $pin
  }
}
if {[llength $gated_pins] > 0} {
  set_power_activity -pins $gated_pins -activity 2 -duty 0.5
}
puts "shift_ir: [llength $gated_pins] pins of gated clock networks take the full clock activity"

# Check the activity of every pin
# Activity does not pass through a macro (SRAM or hardened engine) from its clock to its outputs, so OpenSTA
# leaves those outputs and the logic behind them without activity, even where it is named. Their instances
# are listed here and computed again below with the toggle set globally.
set origins {}
set wrong {}
set unreached {}
foreach pin [get_pins -hierarchical *] {
  lassign [get_property $pin activity] density duty origin
  dict incr origins $origin
  if {$origin eq "unknown"} {
    dict set unreached [get_full_name [get_cells -of_objects $pin]] 1
  } elseif {$origin ni {user clock} && !($origin eq "propagated" && $density == 0)} {
    lappend wrong "[get_full_name $pin] ($origin)"
  }
}
if {[llength $wrong] > 0} {
  error "shift_ir: [llength $wrong] pins have no shift activity, first [lindex $wrong 0]"
}
puts "shift_ir: activity origins $origins"
set registers 0
set unclocked {}
set spares 0
set clock_density [expr {2.0 / ($period_ns * 1e-9)}]
foreach pin [sta::all_registers -clock_pins] {
  # Skip the spare flops, whose clock pins stay tied until a metal change uses them
  if {[regexp {(^|/)spare_[a-z]+[0-9]+_} [get_full_name $pin]]} {
    incr spares
    continue
  }
  incr registers
  lassign [get_property $pin activity] density duty origin
  if {abs($density - $clock_density) > 0.01 * $clock_density} {
    lappend unclocked "[get_full_name $pin] ($origin)"
  }
}
if {[llength $unclocked] > 0} {
  error "shift_ir: [llength $unclocked] of $registers register clock pins have no clock, first [lindex $unclocked 0]"
}
puts "shift_ir: all $registers register clock pins toggle twice a shift cycle, $spares spare flops with tied clocks left out"

# Compute each instance's power
# Taps and fill have no Liberty and no signal pins, and are left out.
set leaf_instances {}
set physical 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]] == 0} {
    incr physical
    continue
  }
  lappend leaf_instances $instance
}
set powers {}
foreach instance $leaf_instances {
  set name [get_full_name $instance]
  if {![dict exists $unreached $name]} {
    dict set powers $name [sta::instance_power $instance [sta::cmd_scene]]
  }
}

# Compute the instances behind macro outputs with the global toggle
# The global setting leaves the clock networks as they are, and reaches the few held pins among these
# instances as well, which counts them slightly high.
set_power_activity -global -activity $toggle -duty 0.5
set unreached_watts 0.0
foreach instance $leaf_instances {
  set name [get_full_name $instance]
  if {[dict exists $unreached $name]} {
    set power [sta::instance_power $instance [sta::cmd_scene]]
    dict set powers $name $power
    if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      set unreached_watts [expr {$unreached_watts + [lindex $power 3]}]
    }
  }
}
puts [format "shift_ir: %d instances behind macro outputs take the global toggle, %.3f mW without the macros" \
  [dict size $unreached] [expr {1e3 * $unreached_watts}]]

# Find the group of an instance
# At the top, u_engine<g> is group g. A top cell belongs to group g when its pins carry scan_clk<g> and no other
# clock, which puts the trunks of scan_clk1 to scan_clk3 with their groups. All other top cells shift with
# group 0.
proc group_of {instance name} {
  global level
  if {$level eq "engine"} {
    return engine
  }
  if {[regexp {^u_engine([0-3])$} $name -> group]} {
    return $group
  }
  set groups {}
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![sta::is_clock $pin]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      if {[regexp {^scan_clk([0-3])$} [get_name $clock] -> group]} {
        dict set groups $group 1
      }
    }
  }
  if {[dict size $groups] == 1} {
    return [lindex [dict keys $groups] 0]
  }
  return 0
}

# Set the SRAM estimates
# The requirements give each SRAM's power at an access in every functional cycle. In shift the SRAM clock gates
# are held open by scan_en, so each SRAM is clocked on every shift edge, and the access rate says how many of
# those edges count as accesses. The estimate replaces the dynamic power of the SRAM's Liberty, and the
# Liberty's leakage is kept.
set sram_watts {}
foreach {master milliwatts} $sram_mw {
  dict set sram_watts $master [expr {$milliwatts * 1e-3 * $access_rate * $functional_period_ns / $period_ns}]
}

# Take the hardened engine's power from the engine's own map
set block_watts {}
if {$level eq "top"} {
  set engine_summary [setting SHIFT_IR_ENGINE_SUMMARY]
  need_file $engine_summary
  set channel [open $engine_summary]
  while {[gets $channel line] >= 0} {
    if {[regexp {^engine total_w=(\S+) leakage_w=(\S+)$} $line -> total leakage]} {
      dict set block_watts pcse_engine [list $total $leakage]
    }
  }
  close $channel
  if {![dict exists $block_watts pcse_engine]} {
    error "shift_ir: $engine_summary gives no engine power"
  }
}

# Write each instance's average shift power
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set counted 0
set totals {}
set leakages {}
set estimates {}
foreach instance $leaf_instances {
  set cell [get_property $instance ref_name]
  set db_instance [sta::sta_to_db_inst $instance]
  set name [$db_instance getName]
  lassign [dict get $powers [get_full_name $instance]] internal switching leakage total
  set kind logic
  if {[dict exists $sram_watts $cell]} {
    set kind sram_estimate
    set internal [dict get $sram_watts $cell]
    set switching 0.0
    set total [expr {$internal + $leakage}]
    dict incr estimates $cell
  } elseif {[dict exists $block_watts $cell]} {
    set kind block
    lassign [dict get $block_watts $cell] total leakage
    set internal [expr {$total - $leakage}]
    set switching 0.0
  } elseif {[$instance liberty_cell] eq "NULL" || [[$db_instance getMaster] isBlock]} {
    error "shift_ir: $name ($cell) has no power figure"
  }
  set group [group_of $instance [get_full_name $instance]]
  puts $table [join [list $name $cell $group $kind $internal $switching $leakage $total] \t]
  dict set totals $group [expr {[dict exists $totals $group] ? [dict get $totals $group] + $total : $total}]
  dict set leakages $group [expr {[dict exists $leakages $group] ? [dict get $leakages $group] + $leakage : $leakage}]
  incr counted
}
close $table
puts "shift_ir: wrote the power of $counted instances to $out/instances.tsv, and left out $physical taps and fill cells"
dict for {cell count} $estimates {
  puts [format "shift_ir: ESTIMATE %d %s at %.4f mW each in shift (%.1f mW at an access every %.3f ns cycle, access rate %.2f)" \
    $count $cell [expr {1e3 * [dict get $sram_watts $cell]}] [dict get $sram_mw $cell] $functional_period_ns $access_rate]
}

# Write the totals of each group
set summary [open $out/power_summary.txt w]
set level_total 0.0
set level_leakage 0.0
foreach group [lsort [dict keys $totals]] {
  set total [dict get $totals $group]
  set leakage [dict get $leakages $group]
  set level_total [expr {$level_total + $total}]
  set level_leakage [expr {$level_leakage + $leakage}]
  puts $summary "group $group total_w=$total leakage_w=$leakage"
  puts [format "shift_ir: group %s averages %.3f mW in shift, of which %.3f mW leakage" $group [expr {1e3 * $total}] [expr {1e3 * $leakage}]]
}
puts $summary "$level total_w=$level_total leakage_w=$level_leakage"
close $summary
puts "shift_ir: POWER DONE"
