# LAST ECO ROUND ON THE ROUTED DATABASE
# Clock leaves are sized down for the workload's power, and every output port's buffer moves beside its pin, on the
# extraction of the ECO before. Only the nets of changed cells are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/repair.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_FLOW)/repair_cells.tcl
source $::env(PROJECT_FLOW)/parasitics.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_corners {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef
  }
}

proc masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $masters
}

proc setup_slack {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc hold_slack {} { sta::time_sta_ui [sta::worst_slack_cmd min] }

# Latest rising clk_core arrival at each register, as {instance ns}, at the slow corner
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} { lappend arrivals [list [db_name [$pin instance]] [sta::time_sta_ui [$path arrival]]] }
  }
  return $arrivals
}

# The database's name of a timing instance
proc db_name {inst} { [sta::sta_to_db_inst $inst] getName }

proc latest_arrival {} { tcl::mathfunc::max {*}[lmap item [register_arrivals] {lindex $item 1}] }

# The buffer that drives an instance's clock pin
proc clock_driver {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return "" }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [[$driver getInst] getName]
}

# EXTRACTED TIMING
read_corners
report_stage "routed, before the last ECO"
set setup_before [setup_slack]
set hold_before [hold_slack]
set latest_before [latest_arrival]
puts [format "eco_trim: setup %.3f ns, hold %.3f ns, latest clk_core register %.3f ns at slow" $setup_before \
  $hold_before $latest_before]

# The global router follows every change from here. Clock nets keep to Metal4 and Metal5, as the tree was routed.
remove_fillers
source $::env(PROJECT_FLOW)/global_route_layers.tcl
global_route -start_incremental
set before [masters]

# CLOCK LEAVES
# A leaf of the tree builder drives at most eight register clock pins close by. In run 100 its 840 leaves, all
# buf_4, drew 6.0 mW of the workload's 100.11 mW at 150 MHz; buf_2 in all of them would draw 1.6 mW less (both on
# sign-off's typical power with run 100's extraction). Each leaf takes buf_2, and a leaf goes back to buf_4 where its
# registers
#   - launch or capture a path under the setup or hold floor,
#   - take the clock later than the insertion ceiling, or
#   - see a slow-corner clock slew over the slew ceiling, which keeps sign-off's typical clock-pin slew under 150 ps
#     (run 100's leaves with buf_2: 0.19 ns at slow was at most 115 ps at typical),
# and the leaves of registers on port paths keep buf_4, so that the port skew stays as it is.
set setup_floor [expr {min($setup_before, $::env(TRIM_SETUP_FLOOR))}]
set hold_floor [expr {min($hold_before, $::env(TRIM_HOLD_FLOOR))}]
set insertion_ceiling [expr {max($latest_before, $::env(TRIM_INSERTION_CEILING))}]

# Registers reached from a data input, or reaching a data output, through logic alone
proc port_cone {net forward found} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set iterms {}
    foreach iterm [$net getITerms] {
      if {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend iterms $iterm }
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend queue [$other getNet] }
      }
    }
  }
  return $found
}
set port_registers [dict create]
foreach pattern {adc_data* adc_ovr bc_sym bc_stb hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in*} {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      set port_registers [port_cone [$bterm getNet] 1 $port_registers]
    }
  }
}
foreach pattern {dec_data* dec_valid hrdata* hreadyout hresp scan_out*} {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      set port_registers [port_cone [$bterm getNet] 0 $port_registers]
    }
  }
}
puts "eco_trim: [dict size $port_registers] registers on port paths"

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_4"} continue
  set leaf 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock] || [$iterm getMTerm] ne [[$sink getMaster] findMTerm CLK] ||
        [dict exists $port_registers [$sink getName]]} {
      set leaf 0
      break
    }
  }
  if {$leaf} { dict set leaves [$inst getName] 1 }
}
puts "eco_trim: [dict size $leaves] leaves without port registers or macros"

set small [[ord::get_db] findMaster sg13g2_buf_2]
set large [[ord::get_db] findMaster sg13g2_buf_4]
dict for {name _} $leaves { [$block findInst $name] swapMaster $small }

proc revert {name reason} {
  upvar leaves leaves reverted reverted
  if {![dict exists $leaves $name]} { return 0 }
  [[ord::get_db_block] findInst $name] swapMaster $::large
  dict unset leaves $name
  dict incr reverted $reason
  return 1
}

for {set round 1} {$round <= 10} {incr round} {
  set reverted [dict create]
  foreach {side floor} [list max $setup_floor min $hold_floor] {
    foreach end [find_timing_paths -path_delay $side -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {[$pin is_top_level_port]} continue
        revert [clock_driver [db_name [$pin instance]]] [expr {$side eq "max" ? "setup" : "hold"}]
      }
    }
  }
  foreach item [register_arrivals] {
    lassign $item name arrival
    if {$arrival > $insertion_ceiling} { revert [clock_driver $name] insertion }
  }
  dict for {name _} $leaves {
    set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      if {[get_property $pin slew_max] > $::env(TRIM_SLEW_CEILING)} {
        revert $name slew
        break
      }
    }
  }
  puts [format "eco_trim: leaves round %d, %d on buf_2, back to buf_4: %s; setup %.3f ns, hold %.3f ns, latest %.3f ns" \
    $round [dict size $leaves] [expr {[dict size $reverted] ? $reverted : "none"}] [setup_slack] [hold_slack] \
    [latest_arrival]]
  if {![dict size $reverted]} break
}
if {[dict size $reverted]} { error "eco_trim: leaves still reverting after ten rounds" }

# OUTPUT BUFFERS
# A Liberty view gives a port's clock-to-output as its driver's table on a lumped load, so the wire between the driver
# and the pin is left out of it: in run 100, dec_data[2]'s buffer stood 503 um from its pin, its port net had 423 ohms
# and 105 fF, and the slow view came out 3.32 ps early. Every output's buffer moves beside its pin, and the long wire
# goes ahead of it.
set core [$block getCoreArea]
set moved 0
foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [llength [$net getITerms]] != 1} {
    error "eco_trim: [$bterm getName] is not driven by a buffer of its own"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), \
    [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), \
    [$core yMax] - [$master getHeight])}]
  lassign [$buffer getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) <= 10 * $dbu} continue
  $buffer setLocation $x $y
  incr moved
}
puts "eco_trim: $moved output buffers moved to their pins"

# LEGALIZATION
# Moved buffers are legalized with every other cell locked; a smaller leaf keeps its origin.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict get $before $name] eq $state} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Until they are routed, the nets of moved buffers keep their old extraction in this session; they are on port paths,
# which the routed check at the end times again.
set changed [dict create]
dict for {name state} [masters] {
  if {[dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
  }
}
report_stage "after the last ECO's changes"

# HOLD
if {[hold_slack] < $::env(ECO_HOLD_MARGIN)} {
  set masters_hold [masters]
  repair_cells_for_hold
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_hold $name] &&
        [dict get $masters_hold $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  dict for {name state} [masters] {
    if {[dict exists $masters_hold $name] && [dict get $masters_hold $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
  }
}

# ROUTING
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set resized 0
set moved_cells 0
set added 0
dict for {name state} [masters] {
  if {![dict exists $before $name]} { incr added; continue }
  if {[dict get $before $name] eq $state} continue
  if {[lindex [dict get $before $name] 0] ne [lindex $state 0]} { incr resized } else { incr moved_cells }
}
puts "eco_trim: $resized cells resized, $moved_cells moved, $added added, [dict size $changed] nets cleared for routing"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trim.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_trim_drc.rpt -output_maze $::env(RESULTS_DIR)/trim_maze.log -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_trim_drc.rpt -output_maze $::env(RESULTS_DIR)/trim_maze.log -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/trim_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
define_process_corner -ext_model_index 0 X
extract_corners $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
report_stage "after the last ECO"
set setup_after [setup_slack]
set hold_after [hold_slack]
set latest_after [latest_arrival]
puts [format "eco_trim: routed, setup %.3f ns, hold %.3f ns, latest clk_core register %.3f ns at slow" $setup_after \
  $hold_after $latest_after]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
if {$setup_after < 0.0 || $hold_after < 0.0 || $latest_after > $::env(TRIM_INSERTION_CEILING) + 0.02} {
  error "eco_trim: the routed result misses setup, hold or the insertion ceiling"
}
