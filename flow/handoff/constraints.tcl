# Constraints of one mode at one corner, as sign-off reads them

suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints after the tree
# The port budgets count from the register nearest the mean clock arrival at this corner, which the
# constraints pick and hold within 0.5 ps of that mean.
set ::clock_tree_built 1
set ::port_reference_strict 1
read_sdc $::env(VIEW_SDC)

# Write them with every budget's reference register resolved, in ps and fF
write_sdc -no_timestamp $::env(VIEW_OUT)
puts "handoff: wrote $::env(VIEW_OUT)"
