# SCAN
if {[info exists ::env(SCAN_REPLACE_TCL)] && $::env(SCAN_REPLACE_TCL) ne ""} {
  source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
}

source [file join [file dirname [file normalize [info script]]] reset_tree.tcl]
source [file join [file dirname [file normalize [info script]]] tie_share.tcl]

# The port buffers that global placement adds join the supply nets here, so that the placed database has no floating supply pin.
global_connect
