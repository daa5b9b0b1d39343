source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/repair.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_FLOW)/repair_cells.tcl
source $::env(PROJECT_FLOW)/parasitics.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# Instances as {master x y}, and nets as their sorted pin lists
proc snapshot {} {
  set insts [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return [list $insts $nets]
}

# A net that a repair creates or reconnects has no extracted parasitics in this session, nor has a net on a cell
# that legalization moved. Each such net gets the placement estimate of flow/parasitics.tcl, so that later repairs
# time it with a wire.
proc estimate_changed {before {insts_before {}}} {
  lassign [snapshot] insts nets
  set moved [dict create]
  dict for {name state} $insts {
    if {[dict exists $insts_before $name] && [lrange [dict get $insts_before $name] 1 2] ne [lrange $state 1 2]} {
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set moved [$net getName] 1 }
      }
    }
  }
  set count 0
  dict for {name pins} $nets {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins || [dict exists $moved $name]} {
      ::est::estimate_parasitic_net [get_nets $name]
      incr count
    }
  }
  puts "eco: $count new, changed or moved nets estimated"
}

# New and resized cells are legalized with every cell that the ECO has not touched locked.
proc legalize_changes {insts_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name] &&
        [dict get $insts_before $name] eq $state} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Gates on the data side of the paths that miss the ECO's setup margin whose output slews over limit, as
# {instance {master load slew}}
proc weak_drivers {limit} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN) \
    -fields {slew cap fanout} -format full
  set report [sta::redirect_string_end]
  set weak [dict create]
  set in_data 0
  foreach line [split $report "\n"] {
    if {[regexp {^Startpoint:|data arrival time} $line]} { set in_data 0 }
    if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.-]+\s+[0-9.-]+\s+[\^v]\s+(\S+)/(\S+) \((\S+)\)} $line \
          -> fanout cap slew inst pin master]} continue
    if {[string match "*dfrbp*" $master]} {
      set in_data 1
      continue
    }
    if {$in_data && $slew > $limit} { dict set weak $inst [list $master $cap $slew] }
  }
  return $weak
}

# EXTRACTED TIMING
read_corners $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
report_stage "routed"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The ECO starts only on a miss of sign-off's own limits, so the repair stages' tighter slew limit is set aside for
# the count and restored for the repair.
set_max_transition 100 [current_design]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]

# ECO
# Only when the routed database misses setup, hold, slew or capacitance. Cells are resized, and hold delay cells
# added, on the extracted parasitics. Unchanged cells are locked while the new and resized ones are legalized, and
# only the nets of changed cells, or with changed pins, lose their wires and are routed again.
if {$setup < 0.0 || $hold < 0.0 || $electrical > 0} {
  lassign [snapshot] insts_before nets_before
  remove_fillers
  global_route -start_incremental

  # Buffers are added only for misses of sign-off's own limits.
  set_max_transition 100 [current_design]
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]

  # MACRO OUTPUTS
  # repair_design leaves a macro output over its capacitance limit as it is (run 36: H0's A_DOUT[15] at 67.97 fF
  # against 64 fF, with its register placed 235 um from the pin). Each such output gets a buffer beside its pin.
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set dbu [$block getDbUnitsPerMicron]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+/u_macro/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    set net [$pin net]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    lassign [[$block findITerm $name] getAvgXY] found x y
    insert_buffer -net [get_full_name $net] -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name macro_output_buffer \
      -net_name macro_output_net
    puts "eco: buffer beside $name"
  }

  # MACRO INPUTS
  # repair_design leaves an SRAM input over its slew limit as it is too (run 72: E1's B_DIN[0] at 0.610 ns against
  # 0.595 ns at slow, its write data register also feeding the next flop of a scan chain 260 um away). Each such input
  # gets a buffer of its own beside its pin.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+/u_macro/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {[get_property $pin direction] ne "input"} continue
    lassign [[$block findITerm $name] getAvgXY] found x y
    insert_buffer -net [get_full_name [$pin net]] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name macro_input_buffer \
      -net_name macro_input_net
    puts "eco: buffer beside $name"
  }
  estimate_changed $nets_before

  # SETUP BY SIZING
  # repair_timing drops the extraction of each net on a cell that it resizes or whose pins it swaps, and then times
  # that net with no wire (EST-0027). Run 41's ECO read +0.050 ns in its session and -0.084 ns with the same wires
  # read back. Sizing keeps every wire and pin, so the repair runs in passes of sizing alone, each timed on the
  # extraction read back. Pin swaps are left out: their gains were those missing wires (run 43, 16 swaps read
  # +0.058 ns in the session and -0.330 ns once routed, from -0.217 ns).
  # A pass that leaves setup worse on the extraction is undone.
  set sized $setup
  for {set pass 1} {$pass <= 4 && $sized < $::env(ECO_SETUP_MARGIN)} {incr pass} {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -skip_pin_swap
    read_corners $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
    estimate_changed $nets_before
    set previous $sized
    set sized [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "eco: sizing pass %d, setup %.3f ns on the extraction" $pass $sized]
    if {$sized < $previous} {
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
          replace_cell $name [dict get $masters $name]
        }
      }
      read_corners $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
      estimate_changed $nets_before
      set sized [sta::time_sta_ui [sta::worst_slack_cmd max]]
      puts [format "eco: sizing pass %d undone, setup %.3f ns" $pass $sized]
    }
    if {$sized < $previous + 0.001} break
  }

  # SETUP BY DRIVE STRENGTH
  # On the routed database repair_timing does not buffer a net with one load. Run 53 kept u_pred/_19833_ (o21ai_1,
  # the largest of its kind) driving 28.9 fF at a 0.47 ns slew into a gradient register, 0.164 ns short. On each
  # path that misses, the gates with the slowest output slews (over 0.35 ns, else 0.30, else 0.25) get the next drive
  # strength of their kind, or a buffer beside them where there is none. Each pass is legalized before it is timed:
  # run 60 timed a buffer at its driver's site, legalization put it 15 um away, and the path lost 0.060 ns once
  # routed.
  for {set pass 1} {$pass <= 4 && $sized < $::env(ECO_SETUP_MARGIN)} {incr pass} {
    foreach limit {0.35 0.30 0.25} {
      set weak [weak_drivers $limit]
      if {[dict size $weak]} break
    }
    if {[dict size $weak] == 0} break
    set sizes 0
    set buffers 0
    dict for {inst info} $weak {
      lassign $info master cap slew
      set bigger ""
      if {[regexp {^(.*_)(\d+)$} $master -> kind drive]} {
        foreach next {2 4 8} {
          if {$next <= $drive} continue
          set candidate [[ord::get_db] findMaster $kind$next]
          if {$candidate ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $kind$next] < 0} { set bigger $kind$next; break }
        }
      }
      if {$bigger ne ""} {
        replace_cell $inst $bigger
        incr sizes
        continue
      }
      set driver [$block findInst $inst]
      set out ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set out [$iterm getNet] }
      }
      if {$out eq ""} continue
      set loads [get_pins -of_objects [get_nets [$out getName]] -filter "direction==input"]
      lassign [$driver getLocation] x y
      insert_buffer -net [$out getName] -load_pins $loads -buffer_cell [expr {$cap > 50.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_drive_buffer \
        -net_name eco_drive_net
      incr buffers
    }
    legalize_changes $insts_before
    read_corners $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
    estimate_changed $nets_before $insts_before
    set sized [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "eco: drive pass %d, %d gates sized up and %d buffers, setup %.3f ns on the extraction" $pass $sizes $buffers $sized]
  }
  lassign [snapshot] insts_setup nets_setup
  repair_cells_for_hold
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  estimate_changed $nets_setup
  report_stage "after the ECO's repair"
  lassign [snapshot] insts_resized nets_resized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name] &&
        [dict get $insts_before $name] eq [dict get $insts_resized $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  lassign [snapshot] insts_after nets_after
  set changed_insts 0
  set cleared [dict create]
  dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
      incr changed_insts
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set cleared [$net getName] 1 }
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set cleared $name 1 }
  }
  foreach name [dict keys $cleared] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $changed_insts cells changed or added, [dict size $cleared] nets cleared for routing"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  define_process_corner -ext_model_index 0 X
  extract_corners $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
  report_stage "after the ECO"

  # KEEP THE BETTER DATABASE
  # Where the ECO leaves setup worse and did not have hold to mend, the routed database is kept as it was.
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup_after < $setup && $hold >= 0.0} {
    puts [format "eco: setup %.3f ns after the ECO against %.3f ns before, the routed database is kept" $setup_after $setup]
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  }
} else {
  puts "eco: the routed database meets setup, hold, slew and capacitance, nothing changed"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
