# Top registers balanced to the engines

# Each engine's clock pin and the top's tree hang on multiplexers of their own, so the tree builder
# balances neither against the other. The engines' registers see their pin's arrival plus the engine's
# own tree, which the engine view states as its clock tree path. Delay buffers at the root of the top's
# tree then bring the top's mean register arrival to the engines' mean, at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_FLOW_SDC)
estimate_parasitics -placement

# Read the engine's own tree from its slow view, rising edges, as the mean of the early and late paths
set engine_lib ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *pcse_engine*.lib $lib]} {
    set engine_lib $lib
  }
}
if {$engine_lib eq ""} {
  utl::error FLW 961 "clock_balance: no engine view among the slow libraries"
}
set view [open $engine_lib]
set text [read $view]
close $view
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> engine_tree($kind)]} {
    utl::error FLW 962 "clock_balance: no $kind clock tree path in $engine_lib"
  }
}
set engine_internal [expr {($engine_tree(min) + $engine_tree(max)) / 2}]

# Mean arrival of the engines' registers
proc engine_mean {internal} {
  set sum 0.0
  foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    set sum [expr {$sum + [get_property [get_pins $engine/clk] arrival_max_rise] + $internal}]
  }
  return [expr {$sum / 4}]
}

# Mean arrival of the top's registers and SRAM clock pins
proc top_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock == 1"] {
    # Leave out the spare flops, whose clock pins are tied and have no arrival
    if {[string match u_engine* [get_full_name $pin]] || [regexp {^spare_[a-z]+[0-9]+_} [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Find the net that a multiplexer drives, and where the multiplexer stands
proc mux_net {name} {
  foreach iterm [[[ord::get_db_block] findInst $name.u_cell] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set box [[$iterm getInst] getBBox]
      return [list [[$iterm getNet] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
  }
  utl::error FLW 963 "clock_balance: $name drives no net"
}

# Delay one or more multiplexer outputs by one buffer each
proc delay_branches {muxes step} {
  foreach mux $muxes {
    lassign [mux_net $mux] net x y
    insert_buffer -net $net -buffer_cell $::env(CLOCK_DELAY_BUFFER) -location [list $x $y] \
      -buffer_name clock_balance_${mux}_$step
  }
  estimate_parasitics -placement
}

# Signal nets of a cell, inputs and output
proc signal_nets {inst} {
  set input_nets {}
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    } else {
      lappend input_nets [$iterm getNet]
    }
  }
  return [list $input_nets $output_net]
}

# Mean clock arrival of the registers and SRAMs below a net, through buffers and clock gates
proc subtree_mean {net} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        lassign [signal_nets $inst] input_nets output_net
        if {$output_net ne "NULL"} {
          lappend nets $output_net
        }
      } elseif {[regexp {^(SDF|DFF)} $master] || $master eq "fakeram7_64x256"} {
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {$arrival ne "" && [string is double $arrival]} {
          set sum [expr {$sum + $arrival}]
          incr count
        }
      }
    }
  }
  return [list $count [expr {$count > 0 ? $sum / $count : 0.0}]]
}

# The tree builder splits the top's tree at its multiplexer into the registers that no clock gate
# drives and the clock gates, and puts a chain of delay buffers ahead of the free registers to match
# the gated ones. Its estimate of the gated branch overstated it: the free registers came out 100 ps
# later than the gated ones. Take delay buffers from the head of the chain, joining each one's loads
# to its input net, while the free registers stay more than half a buffer later.
proc balance_free_registers {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clkmux_top.u_cell]
  lassign [signal_nets $mux] input_nets root_net
  for {set step 0} {$step < 20} {incr step} {
    set head NULL
    set others {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match delaybuf_*_clk [$inst getName]]} {
        set head $inst
      } else {
        lappend others $iterm
      }
    }
    if {$head eq "NULL"} {
      return
    }
    lassign [signal_nets $head] head_inputs head_output
    lassign [subtree_mean $head_output] free_count free_mean
    set gated_sum 0.0
    set gated_count 0
    foreach iterm $others {
      lassign [signal_nets [$iterm getInst]] other_inputs other_output
      if {$other_output eq "NULL"} {
        continue
      }
      lassign [subtree_mean $other_output] count mean
      set gated_sum [expr {$gated_sum + $count * $mean}]
      incr gated_count $count
    }
    if {$gated_count == 0} {
      return
    }
    set gated_mean [expr {$gated_sum / $gated_count}]
    puts [format "clock_balance: %d free registers at %.1f ps, %d gated at %.1f ps" \
      $free_count $free_mean $gated_count $gated_mean]
    if {$free_mean - $gated_mean < 12.5} {
      return
    }
    set name [$head getName]
    foreach iterm [$head_output getITerms] {
      if {[$iterm getInst] ne $head} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $head_output
    estimate_parasitics -placement
    puts "clock_balance: removed $name from the head of the free registers' chain"
  }
}

# Take out the tree builder's delay buffers on the trunks and on the engines' branches
# The builder matched the top's multiplexer to the engines from their views with five delay buffers on the
# clk trunk (131 ps in pass 6). The scan clocks' trunks had none, so capture read 227.6 ps of skew, and the
# shared one added 35 ps to every register. The balance below works after the multiplexers, where every
# mode sees it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc remove_buffer {inst} {
  lassign [signal_nets $inst] input_nets output_net
  set input_net [lindex $input_nets 0]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc remove_trunk_delay_buffers {} {
  set block [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    if {[string match u_clkmux_*.u_cell [$inst getName]] || [[$inst getMaster] getName] eq "pcse_engine"} {
      lappend targets $inst
    }
  }
  set removed 0
  foreach target $targets {
    foreach iterm [$target getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$target getMaster] getName] eq "pcse_engine" && [[$iterm getMTerm] getName] ne "clk"} {
        continue
      }
      while {true} {
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
          break
        }
        if {[string match delaybuf_* [$driver getName]]} {
          remove_buffer $driver
          incr removed
        } elseif {[string match clock_branch_* [$driver getName]]} {
          foreach candidate [$driver getITerms] {
            if {![$candidate isOutputSignal] && [$candidate getSigType] ni {POWER GROUND}} {
              set iterm $candidate
            }
          }
        } else {
          break
        }
      }
    }
  }
  estimate_parasitics -placement
  puts "clock_balance: removed $removed delay buffers from the trunks and the engines' branches"
}

# Measure on clk alone, with the multiplexers held to it
set_case_analysis 0 [get_ports test_mode]

# Balance the top's own branches first
remove_trunk_delay_buffers
balance_free_registers

# Drive each engine pin from a buffer beside it
# The engine's clock pin loads its net with about 22 fF, and the branch buffer stands at the multiplexers in
# the middle of the spine, 45 um from the west engines' pins and about 80 um from the east ones', whose
# routes pass the SRAM column. In pass 7 the routed branch to u_engine1 read 2.45 kohm and 51 ps of wire at
# the fast corner, against 1.0 to 1.6 kohm for the other engines, while the placement estimate, on which
# this balance works, had the four nearly equal. With a buffer beside each pin, the long wire carries one
# buffer's input instead of the engine's load, and the estimate's error shrinks with it.
set pin_buffer_width [expr {double([[[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)] getWidth]) / 1000.0}]
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
  set inst [[ord::get_db_block] findInst $engine]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set engine_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  # The pin lies on the engine's spine edge: step off it into the spine
  if {abs([$pin_box xMin] - [$engine_box xMin]) < abs([$pin_box xMax] - [$engine_box xMax])} {
    set x [expr {[$engine_box xMin] / 1000.0 - 0.5 - $pin_buffer_width}]
  } else {
    set x [expr {[$engine_box xMax] / 1000.0 + 0.5}]
  }
  insert_buffer -net [[$iterm getNet] getName] -buffer_cell $::env(CLOCK_PIN_BUFFER) \
    -location [list $x $pin_y] -buffer_name clock_pin_$engine
  puts [format "clock_balance: %s drives %s/clk from %.2f %.2f" clock_pin_$engine $engine $x $pin_y]
}
estimate_parasitics -placement

# Bring each engine pin to the latest one
# The mean balance below leaves the engines apart: in pass 7 the branch to u_engine1 came out 35 ps longer
# than the others, which made most of the 114.8 ps of skew across the hierarchy.
proc pin_arrival {engine} {
  return [get_property [get_pins $engine/clk] arrival_max_rise]
}
set engine_names {u_engine0 u_engine1 u_engine2 u_engine3}
for {set step 0} {$step < 6} {incr step} {
  set latest 0.0
  foreach engine $engine_names {
    set latest [expr {max($latest, [pin_arrival $engine])}]
  }
  set early {}
  foreach engine $engine_names {
    if {$latest - [pin_arrival $engine] > 12.5} {
      lappend early u_clkmux_[string range $engine 2 end]
    }
  }
  if {[llength $early] == 0} {
    break
  }
  delay_branches $early pin_$step
  puts "clock_balance: delayed [join $early], the engine pins being more than 12.5 ps before the latest"
}
foreach engine $engine_names {
  puts [format "clock_balance: %s pin at %.1f ps" $engine [pin_arrival $engine]]
}

# Delay the early side, one buffer a step, until it is within half a buffer of the other, twenty steps at
# most. Only the side that starts early is delayed: a step past the other side is kept rather than answered
# on the other side, which in one trial added 25 ps to both sides every two steps.
set engines [engine_mean $engine_internal]
set top [top_mean]
puts [format "clock_balance: engine tree %.1f ps, engines' registers %.1f ps, top's %.1f ps" \
  $engine_internal $engines $top]
set top_early [expr {$top < $engines}]
set step 0
while {abs($engines - $top) > 12.5 && ($top < $engines) == $top_early && $step < 20} {
  if {$top_early} {
    delay_branches {u_clkmux_top} $step
  } else {
    delay_branches {u_clkmux_engine0 u_clkmux_engine1 u_clkmux_engine2 u_clkmux_engine3} $step
  }
  incr step
  set engines [engine_mean $engine_internal]
  set top [top_mean]
  puts [format "clock_balance: step %d, engines' registers %.1f ps, top's %.1f ps" $step $engines $top]
}
if {abs($engines - $top) > 12.5} {
  utl::warn FLW 964 [format "clock_balance: the two means stay %.1f ps apart" [expr {$engines - $top}]]
}
unset_case_analysis [get_ports test_mode]
