source $::env(PROJECT_FLOW)/repair.tcl
source $::env(PROJECT_FLOW)/repair_cells.tcl
source $::env(PROJECT_FLOW)/parasitics.tcl

# TIMING ON GLOBAL ROUTES
set_propagated_clock [all_clocks]
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
estimate_parasitics -global_routing
report_stage "after global routing"

# REPAIR
# The resizer updates the routes of the nets it changes. The legalizer's moves are then routed incrementally.
# With global routes in the database, remove_buffers crashed the router (signal 11 in GlobalRouter::removeNet), so
# rebuffer chains cannot be taken out here. Setup is repaired without new buffers instead, which makes no chains.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -repair_tns 100 -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_buffering
repair_cells_for_hold
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
# A margin of 30% on the ratio leaves room for the detailed router's own wiring.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_stage "after repair"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
