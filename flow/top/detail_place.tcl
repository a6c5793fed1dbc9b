# Top detailed placement hook

# Fence the channel for the repeaters, then fix the spare cells outside the fence
source [file join [file dirname [info script]] channel_fence.tcl]
source $::env(SPARE_TCL)
