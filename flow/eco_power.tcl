source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/repair.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_FLOW)/repair_cells.tcl
source $::env(PROJECT_FLOW)/parasitics.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_corners {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef
  }
}

proc masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# EXTRACTED TIMING
read_corners
report_stage "routed, before power recovery"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]

# DOWNSIZING
# Run 100's workload drew 100.11 mW at 150 MHz against 100, with its tree builder's clock 1.1 mW over run 97's.
# Cells on paths with slack are sized down on the routed database. A smaller cell keeps its origin and fits its old
# site, so only the nets on resized cells are routed again. Sizing keeps every wire, so the extraction read back
# times the result, except for the pins that moved within their cells.
set before [masters]
remove_fillers
global_route -start_incremental
repair_timing -recover_power $::env(ECO_RECOVER_POWER) -setup_margin $::env(ECO_POWER_SLACK)
read_corners
set recovered [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_power: setup %.3f ns before, %.3f ns after downsizing on the extraction" $setup $recovered]
# Paths under ECO_POWER_SLACK keep their cells, so the worst slack must not move.
if {$recovered < $setup - 0.005} {
  error "eco_power: downsizing left setup at $recovered ns"
}

# HOLD
repair_cells_for_hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# NEW CELLS AND ROUTING
# Hold delay cells are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set after [masters]
set resized 0
set added 0
set cleared [dict create]
dict for {name master} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $master} continue
  if {[dict exists $before $name]} { incr resized } else { incr added }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set cleared [$net getName] 1 }
  }
}
foreach name [dict keys $cleared] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_power: $resized cells sized down, $added cells added, [dict size $cleared] nets cleared for routing"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_power.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_power_drc.rpt -output_maze $::env(RESULTS_DIR)/power_maze.log -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_power_drc.rpt -output_maze $::env(RESULTS_DIR)/power_maze.log -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/power_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
define_process_corner -ext_model_index 0 X
extract_corners $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
report_stage "after power recovery"
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0} {
  error "eco_power: the routed result misses setup or hold"
}
