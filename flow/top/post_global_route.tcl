# Top global route hook

# Repair slew and load on the final route, then add repeaters along it
source [file join [file dirname [info script]] route_repair.tcl]
source [file join [file dirname [info script]] route_slew.tcl]
