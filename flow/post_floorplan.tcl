# SCAN
# Scan flops replace plain ones here, because scan_replace fails on this kit once the power grid is built.
if {[info exists ::env(SCAN_REPLACE_TCL)] && $::env(SCAN_REPLACE_TCL) ne ""} {
  source $::env(SCAN_REPLACE_TCL)
}
