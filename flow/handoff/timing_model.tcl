# Timing view of one mode at one corner

# Load one corner only
# With several corners in one session, write_timing_model gives the fast view the slow corner's
# clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints without driving cells and derates
# write_timing_model counts the clock port's driving cell into every arc, and the level above applies its
# own derates to the view's arcs.
set dropped 0
foreach command {set_driving_cell set_timing_derate} {
  rename $command kept_$command
  proc $command {args} { incr ::dropped }
}
set ::clock_tree_built 1
set ::port_reference_strict 1
read_sdc $::env(VIEW_SDC)
foreach command {set_driving_cell set_timing_derate} {
  rename $command {}
  rename kept_$command $command
}
puts "handoff: $mode constraints read without $dropped driving cell and derate commands"
if {$dropped == 0} {
  error "handoff: $::env(VIEW_SDC) gave no driving cell or derate to leave out"
}

# Leave the clock's source latency out of the model, since the level above times its own tree to the pin
set_clock_latency -source 0 [all_clocks]

# Write the view
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_${mode}_$corner $::env(VIEW_OUT)
puts "handoff: wrote $::env(VIEW_OUT)"

# Derate the engine's input checks over input slew and add its earliest clock-to-output arcs
if {$design eq "pcse_engine"} {
  source flow/scripts/view_boundary_arcs.tcl
}
