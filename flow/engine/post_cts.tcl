# Timing repair after the engine's tree

source [file join [file dirname [info script]] leaf_reach.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source $::env(FLOW_SCRIPTS_DIR)/post_cts.tcl
