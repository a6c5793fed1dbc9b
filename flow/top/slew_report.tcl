# Worst slew of the top at one corner

set corner $::env(SLEW_CORNER)
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $corner]} {
  puts "slew_report: FAIL unknown corner '$corner', expected slow, typical or fast"
  exit 1
}
set code [dict get $corner_codes $corner]

if {[catch {
  # Read the cell libraries of the corner, the queue SRAM and the engine's view
  set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform_lib/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
    read_liberty $platform_lib/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  read_liberty $platform_lib/fakeram7_64x256.lib
  read_liberty $::env(SLEW_ENGINE_LIB)

  # Read the final top, its parasitics and the functional constraints
  puts "slew_report: $corner corner ($code), $::env(SLEW_ODB), $::env(SLEW_SPEF)"
  read_db $::env(SLEW_ODB)
  read_spef $::env(SLEW_SPEF)
  read_sdc $::env(SLEW_SDC)
  set_propagated_clock [all_clocks]
  set_cmd_units -time ps -capacitance fF
} message]} {
  puts "slew_report: FAIL $corner corner could not be read: $message"
  exit 1
}

# Parse the worst pin of the slew check
sta::redirect_string_begin
report_check_types -max_slew -max_count 1 -digits 1 -no_line_splits
set report [sta::redirect_string_end]
set section 0
set row ""
foreach line [split $report "\n"] {
  if {[regexp {^max slew} $line]} {
    set section 1
  } elseif {$section && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> \
      pin limit slew slack state]} {
    set row [list $pin $limit $slew $state]
    break
  }
}
if {!$section || $row eq ""} {
  puts "slew_report: FAIL $corner corner, the slew check report has no max slew section or no pin row"
  puts $report
  exit 1
}

# Report the worst pin against its limit
lassign $row pin limit slew state
set margin [expr {100.0 * ($limit - $slew) / $limit}]
puts [format "slew_report: %s corner, worst slew %.1f ps at %s, limit %.1f ps, margin %.1f%%" $corner $slew $pin \
  $limit $margin]
if {$state eq "VIOLATED" || $slew > $limit} {
  puts "slew_report: FAIL $corner corner, $pin is over its slew limit"
  exit 1
}
puts "slew_report: PASS $corner corner"
