# SCAN
if {[info exists ::env(SCAN_REPLACE_TCL)] && $::env(SCAN_REPLACE_TCL) ne ""} {
  source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
}

source [file join [file dirname [file normalize [info script]]] reset_tree.tcl]
source [file join [file dirname [file normalize [info script]]] spares.tcl]
source [file join [file dirname [file normalize [info script]]] tie_share.tcl]

# The port buffers that global placement adds and the spare cells join the supply nets here, so that the placed
# database has no floating supply pin. global_connect leaves dont_touch cells alone, so it comes first.
global_connect

# Spare gates are dont_touch from here on. Spare flops stay free, since the tree builder stops on a dont_touch flop
# (ODB-0370).
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]] && ![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

