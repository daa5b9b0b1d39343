source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set lanes {adc_ovr adc_data[7] adc_data[6] adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1] adc_data[0]}

proc leaf_pin_y {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  return [plan::um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set core [[ord::get_db_block] getCoreArea]
  set row [plan::dbu [plan::row_height]]
  $inst setLocation [plan::dbu $x] [expr {[$core yMin] + round(([plan::dbu $y] - [$core yMin]) / double($row)) * $row}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc leaf_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Flops whose D is reached from a port through buffers alone
proc leaf_flops {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# CAPTURE FLOPS
# Each lane has one flop on the rising edge, clocked from the port, and one on the falling edge, clocked through the
# synthesized inverter.
set port_net [[$block findBTerm adc_fclk] getNet]
set clock_y [leaf_pin_y adc_fclk]
set inverters {}
array set edge_flops {rise_0 {} rise_1 {} fall_0 {} fall_1 {}}
foreach lane $lanes {
  set group [expr {[leaf_pin_y $lane] > $clock_y ? 0 : 1}]
  set flops [leaf_flops $lane]
  if {[llength $flops] != 2} { error "capture leaf: $lane reaches [llength $flops] flops, expected 2" }
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    if {$clock eq $port_net} {
      lappend edge_flops(rise_$group) [list $flop $lane]
      continue
    }
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]
        || [[[$driver getInst] findITerm A] getNet] ne $port_net} {
      error "capture leaf: [$flop getName] is clocked neither by adc_fclk nor through one inverter from it"
    }
    lappend edge_flops(fall_$group) [list $flop $lane]
    if {[lsearch -exact $inverters [$driver getInst]] < 0} { lappend inverters [$driver getInst] }
  }
}
foreach leaf {rise_0 rise_1 fall_0 fall_1} {
  puts "capture leaf $leaf: [llength $edge_flops($leaf)] flops"
}

# The synthesized inverter may serve only the falling-edge capture flops, which move to the new leaf.
set fall_flops [lmap pair [concat $edge_flops(fall_0) $edge_flops(fall_1)] {lindex $pair 0}]
foreach inverter $inverters {
  foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $fall_flops [$iterm getInst]] < 0} {
      error "capture leaf: inverter [$inverter getName] also drives [[$iterm getInst] getName]"
    }
  }
}

# PLACEMENT
# The leaf sits beside the west pins: the input buffer at the clock pin, then the four leaf cells, then each lane's
# rising and falling flop at the height of its pin.
set core [$block getCoreArea]
set x0 [expr {[plan::um [$core xMin]] + 1.0}]
set input_x $x0
set leaf_x [expr {$x0 + 8.0}]
set rise_x [expr {$x0 + 14.0}]
set fall_x [expr {$x0 + 28.0}]

# INPUT BUFFER AND TREE ROOT
set input_buffer [leaf_cell sg13g2_buf_8 adc_fclk_input $input_x $clock_y]
[$input_buffer findITerm A] connect $port_net
set leaf_root [leaf_net adc_fclk_leaf]
[$input_buffer findITerm X] connect $leaf_root

set tree_root [leaf_cell sg13g2_buf_16 adc_fclk_root $input_x [expr {$clock_y + [plan::row_height]}]]
set ::capture_tree_net [leaf_net adc_fclk_tree]
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $input_buffer} {
    $iterm disconnect
    $iterm connect $::capture_tree_net
  }
}
[$tree_root findITerm A] connect $leaf_root
[$tree_root findITerm X] connect $::capture_tree_net

# LEAF CELLS
# Buffers serve the rising-edge flops and inverters the falling-edge ones, one of each for the lanes above the clock
# pin and one for those below.
set core_y [plan::um [$core yMin]]
set row [plan::row_height]
foreach leaf {rise_0 rise_1 fall_0 fall_1} {
  set ys [lmap pair $edge_flops($leaf) {leaf_pin_y [lindex $pair 1]}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set master [expr {[string match rise_* $leaf] ? "sg13g2_buf_2" : "sg13g2_inv_2"}]
  set cell [leaf_cell $master adc_fclk_$leaf $leaf_x $y]
  set net [leaf_net adc_fclk_${leaf}_net]
  [$cell findITerm A] connect $leaf_root
  [$cell findITerm [expr {[string match rise_* $leaf] ? "X" : "Y"}]] connect $net
  foreach pair $edge_flops($leaf) {
    lassign $pair flop lane
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
    set x [expr {[string match rise_* $leaf] ? $rise_x : $fall_x}]
    $flop setLocation [plan::dbu $x] [plan::dbu [expr {$core_y + round(([leaf_pin_y $lane] - $core_y) / $row) * $row}]]
    $flop setPlacementStatus PLACED
  }
}
foreach inverter $inverters {
  set inverted [[$inverter findITerm Y] getNet]
  odb::dbInst_destroy $inverter
  if {![llength [$inverted getITerms]]} { odb::dbNet_destroy $inverted }
}

# ORDINARY TREE
# The rest of adc_fclk (FIFO write side, pointer and reset synchronizers) gets two levels of its own below the root:
# a buf_4 for each group of at most 8 registers and a buf_8 for each group of at most 8 of those. The tree builder
# gave these registers five levels of three to five loads, 0.6 ns behind the capture flops, and port skew counts from
# the mean arrival of the whole clock.
proc leaf_groups {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [leaf_groups [lrange $sorted $half end] $size]]
}

proc leaf_drive {master name items} {
  lassign [trunk_centre $items] x y
  set cell [leaf_cell $master $name $x $y]
  set net [leaf_net ${name}_net]
  [$cell findITerm X] connect $net
  foreach item $items {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
  }
  return [list [$cell findITerm A] $x $y]
}

set ::capture_tree_nets [list [$::capture_tree_net getName]]
set ordinary [trunk_sinks $::capture_tree_net]
set leaves {}
foreach group [leaf_groups $ordinary 8] {
  lappend leaves [leaf_drive sg13g2_buf_4 adc_fclk_leaf_[llength $leaves] $group]
  lappend ::capture_tree_nets adc_fclk_leaf_[expr {[llength $leaves] - 1}]_net
}
set branches {}
foreach group [leaf_groups $leaves 8] {
  lappend branches [leaf_drive sg13g2_buf_8 adc_fclk_branch_[llength $branches] $group]
  lappend ::capture_tree_nets adc_fclk_branch_[expr {[llength $branches] - 1}]_net
}
foreach branch $branches {
  [lindex $branch 0] connect $::capture_tree_net
}
if {[llength $branches] > 8} { error "capture leaf: [llength $branches] branches of the ordinary tree, more than 8" }
puts "capture leaf: ordinary tree of [llength $ordinary] registers, [llength $leaves] leaf and [llength $branches] branch buffers"

# INVERTER SIZE
# An inverter is one stage against the buffer's two, so its size is chosen by the measured latency: the one that
# brings the falling-edge flops closest to the rising-edge flops at the slow corner.
proc leaf_latencies {} {
  estimate_parasitics -placement
  worst_slack -max
  set half [expr {[get_property [get_clocks adc_fclk] period] / 2}]
  set latencies {}
  foreach leaf {rise_0 rise_1 fall_0 fall_1} {
    set net [[ord::get_db_block] findNet adc_fclk_${leaf}_net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == CLK"]
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      set arrival [sta::time_sta_ui [$path arrival]]
      lappend latencies [expr {[string match fall_* $leaf] ? $arrival - $half : $arrival}]
    }
  }
  return $latencies
}

detailed_placement
set_propagated_clock [get_clocks adc_fclk]
set best {}
foreach master {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8} {
  foreach leaf {fall_0 fall_1} {
    [$block findInst adc_fclk_$leaf] swapMaster [[ord::get_db] findMaster $master]
  }
  set latencies [leaf_latencies]
  set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
  puts [format "capture leaf: %s, latency %.3f to %.3f ns, spread %.3f ns" $master \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $spread]
  if {$best eq "" || $spread < [lindex $best 1]} { set best [list $master $spread] }
}
foreach leaf {fall_0 fall_1} {
  [$block findInst adc_fclk_$leaf] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}
unset_propagated_clock [get_clocks adc_fclk]
puts [format "capture leaf: inverters %s, spread %.3f ns" {*}$best]

# KEEP
# The flow's clock inverter repair would otherwise clone each leaf inverter once for every flop, and timing repair
# would resize the matched cells. The supplies are joined first, since global_connect skips dont_touch cells.
global_connect
set_dont_touch [get_cells {adc_fclk_input adc_fclk_rise_0 adc_fclk_rise_1 adc_fclk_fall_0 adc_fclk_fall_1}]
