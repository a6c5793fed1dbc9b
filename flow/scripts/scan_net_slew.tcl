# Worst slew on the top's own scan chains

set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $platform_lib/asap7sc7p5t_*_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform_lib/fakeram7_64x256.lib
read_liberty $::env(ENGINE_SLOW_LIB)
read_db $::env(TOP_ODB)
read_spef $::env(TOP_SPEF)
read_sdc constraints/pcse_top_shift.sdc
set_propagated_clock [all_clocks]

# Collect the nets from each scan input back through repeaters to a flop or port
# A flop's output net counts too, since its other loads set the slew that the next scan input sees.
set block [ord::get_db_block]
set chain_nets {}
set pending {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL" && ![regexp {^spare_} [$inst getName]]} {
    lappend pending [$si getNet]
  }
}
foreach index [lsearch -all -inline -regexp [lmap port [$block getBTerms] {$port getName}] {^scan_out\[(4[0-7])\]$}] {
  lappend pending [[$block findBTerm $index] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $chain_nets [$net getName]]} {
    continue
  }
  dict set chain_nets [$net getName] $net
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach input [[$term getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}

# Report the worst slew at a scan input or repeater pin of those nets
set worst 0.0
set worst_pin ""
set worst_net ""
set pins 0
dict for {name net} $chain_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {/SI$} [get_full_name $pin]] && ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    incr pins
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
        set worst_net $name
      }
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets $name]] {
    incr pins
  }
}
if {$pins == 0} {
  puts "scan_slew: FAIL no scan chain pins found"
  exit 1
}
set limit 320.0
puts [format "scan_slew: %d nets, %d pins on the top's chains" [dict size $chain_nets] $pins]
puts [format "scan_slew: worst %.1f ps at %s on net %s, %.1f%% under the %.0f ps limit" $worst $worst_pin $worst_net \
  [expr {100.0 * (1.0 - $worst / $limit)}] $limit]
