source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/repair.tcl
load_design 4_1_cts.odb 4_1_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_FLOW)/repair_cells.tcl
source $::env(PROJECT_FLOW)/parasitics.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of each clock at its registers, which exists only now. The constraints are
# read again with the tree marked as built, and written out with the database for every later stage.
set ::clock_tree_built 1
read_sdc $::env(RXEQ_SDC)
set_propagated_clock [all_clocks]

# Liberty allows 2.5 ns of slew, which on a long net costs the next stage more than a buffer would. The repair
# stages hold every net to a tighter limit, which the written constraints carry to the later stages.
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
estimate_parasitics -placement
report_stage "after the tree"

# SETUP
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_setup -placement $::env(TREE_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement

# HOLD
# Both corners are loaded, so hold is repaired where it binds, at the fast corner (the SRAM inputs), while setup at
# the slow corner is kept.
repair_cells_for_hold
repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "after repair"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
