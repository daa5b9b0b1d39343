source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. flow repair.tcl]
read_db $::env(CHECK_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# REPAIR
# The flow repairs timing only after the clock tree; this stage repairs the placed design with ideal clocks,
# so that the placed slack is judged after the resizer has sized the fanout trees it built.
repair_design
set sequence {}
if {[info exists ::env(REPAIR_SEQUENCE)] && $::env(REPAIR_SEQUENCE) ne ""} {
  set sequence [list -sequence $::env(REPAIR_SEQUENCE)]
}
repair_timing -setup -repair_tns 100 -setup_margin 0.0 {*}$sequence

# REBUFFER CHAINS
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.0 -sequence "unbuffer,sizeup,swap"

detailed_placement
estimate_parasitics -placement

# Legalizing the inserted buffers moves them off their best places, so a second round repairs by sizing and
# pin swaps alone, which the legalizer then barely disturbs.
repair_timing -setup -repair_tns 100 -setup_margin 0.0 -sequence "sizeup,swap"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(REPAIRED_ODB)

# REPORT
report_worst_slack -max -digits 3
report_tns -digits 1
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_design_area
