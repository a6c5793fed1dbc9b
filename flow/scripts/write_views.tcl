# Engine timing views and abstract

# Load one corner only
# With several corners in one session, write_timing_model gives the fast view the slow corner's
# clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
switch $corner {
  slow    { set libs $::env(WC_NLDM_LIB_FILES) }
  typical { set libs $::env(TC_NLDM_LIB_FILES) }
  fast    { set libs $::env(BC_NLDM_LIB_FILES) }
  default { error "write_views: unknown corner $corner" }
}
# Mend the clock gate's falling arc in a run-time copy, as sign-off does
# The when condition on the ICG's first falling arc stops OpenSTA passing a rising edge through the gate in
# some states, and views written from the kit's files as shipped gave clock-to-output arcs up to 37 ps
# shorter than sign-off's timing of the same engine. Dropping the condition leaves the delays as they are.
set mended_dir $::env(VIEWS_DIR)/liberty_$corner
file mkdir $mended_dir
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
  if {[file extension $lib] eq ".lib"} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[string first clock_gating_integrated_cell $text] >= 0} {
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$mended == 0} {
        error "write_views: $lib has clock gates but no falling arc to mend"
      }
      set lib $mended_dir/[file tail $lib]
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
      puts "write_views: mended $mended clock gate arcs in [file tail $lib]"
    }
  }
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints without driving cells and derates, with the clock propagated
# The parasitics are read first, because the constraints pick their reference register by the mean clock
# arrival.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::writing_views 1
set ::clock_tree_built 1
set ::port_reference_strict 1
read_sdc $::env(PROJECT_FLOW_SDC)
set_propagated_clock [all_clocks]

# Leave the clock's source latency out of the model, since the top times its own tree to the pin
set_clock_latency -source 0 [all_clocks]

# Write the views
set views $::env(VIEWS_DIR)
write_timing_model -library_name pcse_engine_$corner $views/pcse_engine_$corner.lib

# Give each signal input the kit's slew limit
# write_timing_model states no slew limit on the engine's inputs, and its setup and hold checks are scalars,
# so the level above could drive an input at any slew unseen: a top trial drove up to 1.82 ns into
# u_engine1/scan_in[1] and about 1 ns into the locator data pins, where the engine's own sign-off assumed a
# BUFx4 driver. Each input pin and bus but the supplies takes the kit cells' default_max_transition of
# 320 ps, so that the top's repairs and its sign-off hold the engine's inputs to it as they hold any cell's.
set pin_slew_limit_ps 320
set channel [open $views/pcse_engine_$corner.lib]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "write_views: $views/pcse_engine_$corner.lib has no time unit of 1ps"
}
set limited 0
set out {}
set group ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind group]} {
  }
  lappend out $line
  if {[regexp {^(\s*)direction : input;$} $line -> indent] && $group ni {VDD VSS}} {
    lappend out "${indent}max_transition : $pin_slew_limit_ps;"
    incr limited
  }
}
if {$limited == 0} {
  error "write_views: no input pin found in $views/pcse_engine_$corner.lib"
}
set channel [open $views/pcse_engine_$corner.lib w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "write_views: $views/pcse_engine_$corner.lib, $limited input pins and buses limited to $pin_slew_limit_ps ps of slew"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pcse_engine.lef
  puts "write_views: $views/pcse_engine.lef"
}

# Derate the input checks over input slew and add the earliest clock-to-output arcs
source [file join [file dirname [info script]] view_boundary_arcs.tcl]
