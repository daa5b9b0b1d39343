source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set ::trunk_spacing 450.0     ;# longest run between two trunk buffers
set ::trunk_cluster 400       ;# most sinks left to the tree builder under one leg
set ::trunk_large_gate 200    ;# gated branches at least this large get their own leg and clusters
set ::trunk_stage_ns 0.2      ;# estimated delay of one trunk buffer and its run, slow corner
set ::trunk_pad_ns 0.13       ;# of one buffer added without a run
set ::trunk_gate_ns 0.37      ;# of a clock gate and its buffer
set ::trunk_count 0

# Places one clock buffer at x y (um), driven by net, and returns the net it drives.
proc trunk_buffer {net x y {master sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set name clk_trunk_[incr ::trunk_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set row [plan::dbu [plan::row_height]]
  set core [$block getCoreArea]
  set y_row [expr {[$core yMin] + round(([plan::dbu $y] - [$core yMin]) / double($row)) * $row}]
  $inst setLocation [plan::dbu $x] $y_row
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  return $out
}

# Buffers every trunk_spacing um along the path through the given points, the last one at the end.
proc trunk_run {net points} {
  set length 0.0
  set segments {}
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x1 y1 x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend segments [list $x1 $y1 $x2 $y2 $length $step]
    set length [expr {$length + $step}]
  }
  set count [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  for {set k 1} {$k <= $count} {incr k} {
    set at [expr {$length * $k / $count}]
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2 start step
      if {$at <= $start + $step + 1e-6} {
        set f [expr {$step > 0 ? ($at - $start) / $step : 0.0}]
        set net [trunk_buffer $net [expr {$x1 + $f * ($x2 - $x1)}] [expr {$y1 + $f * ($y2 - $y1)}]]
        break
      }
    }
  }
  return $net
}

# Sink pins as {iterm x y} in um
proc trunk_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend found [list $iterm [plan::um [expr {([$box xMin] + [$box xMax]) / 2}]] [plan::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $found
}

proc trunk_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Halves a group of sinks across its longer side until no part has more than trunk_cluster sinks.
proc trunk_clusters {sinks} {
  if {[llength $sinks] <= $::trunk_cluster} { return [list $sinks] }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [trunk_clusters [lrange $sorted 0 [expr {$half - 1}]]] [trunk_clusters [lrange $sorted $half end]]]
}

proc trunk_stages {length} {
  return [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
}

proc trunk_path {x y sinks} {
  lassign [trunk_centre $sinks] cx cy
  if {$cx > $x} {
    return [list $x $y $x $cy $cx $cy]
  }
  return [list $x $y $cx $y $cx $cy]
}

# Runs a leg from x y to the centre of each cluster and moves the cluster's sinks onto it. Buffers added at the end
# bring the leg's estimated delay up to target_ns. A clock gate among the sinks joins ahead of the last buffers that
# stand in for its own delay. Each leg's last net is listed for the tree builder.
proc trunk_legs {net x y groups target_ns label} {
  foreach sinks $groups {
    set path [trunk_path $x $y $sinks]
    lassign [lrange $path end-1 end] cx cy
    set stages [trunk_stages [expr {abs([lindex $path 2] - $x) + abs([lindex $path 3] - $y) + abs($cx - [lindex $path 2]) + abs($cy - [lindex $path 3])}]]
    set pad [expr {max(0, int(round(($target_ns - $stages * $::trunk_stage_ns) / $::trunk_pad_ns)))}]
    set gate_pad [expr {int(round($::trunk_gate_ns / $::trunk_pad_ns))}]
    set leg [trunk_run $net $path]
    set gate_leg $leg
    for {set k 0} {$k < $pad} {incr k} {
      if {$pad - $k == $gate_pad} { set gate_leg $leg }
      set leg [trunk_buffer $leg $cx $cy]
    }
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" ? $gate_leg : $leg}]
    }
    lappend ::clock_tap_nets [$leg getName]
    puts [format "clock leg %-8s %5d sinks, end at %4.0f %4.0f, %d run and %d added buffers, net %s" \
      $label [llength $sinks] $cx $cy $stages $pad [$leg getName]]
  }
}

# FLOORPLAN POINTS
set core [$block getCoreArea]
set core_lx [plan::um [$core xMin]]
set core_ly [plan::um [$core yMin]]
set core_uy [plan::um [$core yMax]]
set sites [plan::macro_sites]
set echo_west [lindex $sites 0 1]
set echo_height [plan::um [[[lindex $sites 0 0] getMaster] getHeight]]
set echo_top [expr {[lindex $sites 3 2] + $echo_height}]
set channel_a_top [expr {[lindex $sites 1 2] + $echo_height}]
set history_west [tcl::mathfunc::min {*}[lmap site [lrange $sites 4 5] {lindex $site 1}]]
set tap_x [expr {$echo_west - 40.0}]
set tap_y [expr {($channel_a_top + [lindex $sites 2 2]) / 2}]
set corridor_y [expr {$core_ly + $plan::corridor / 2}]
set root [[$block findBTerm clk_core] getNet]

# LARGE CLOCK GATES
# A gate with a large branch moves to the centre of its registers, so that its branch starts where its registers are.
set large_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [[$inst findITerm CLK] getNet] ne $root} continue
  set gated_sinks [trunk_sinks $gated]
  if {[llength $gated_sinks] < $::trunk_large_gate} continue
  lassign [trunk_centre $gated_sinks] x y
  $inst setLocation [plan::dbu $x] [[$inst getBBox] yMin]
  lappend large_gates $inst
}

# SINKS BY REGION
# East of the tap, sinks go to channel A, channel B or the tracker row by height. The west region is split in quadrants.
set west_mid [expr {($core_lx + $tap_x) / 2}]
set height_mid [expr {($core_ly + $core_uy) / 2}]
array set sinks {}
foreach sink [trunk_sinks $root] {
  lassign $sink iterm x y
  if {[lsearch -exact $large_gates [$iterm getInst]] >= 0} continue
  if {$y > $echo_top + 10.0 && $x > $history_west - 60.0} {
    set region tracker
  } elseif {$x > $tap_x} {
    set region [expr {$y < $channel_a_top ? "channel_a" : "channel_b"}]
  } else {
    set region [expr {$x < $west_mid ? "west" : "middle"}]_[expr {$y < $height_mid ? "south" : "north"}]
  }
  lappend sinks($region) $sink
}

# TRUNK
# The port buffer sits at the pin, and the trunk runs west along the south corridor and north to the tap point.
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set pin_x [plan::um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set net [trunk_buffer $root $pin_x [expr {$core_ly + 2.0}]]
set tap [trunk_run $net [list $pin_x $corridor_y $tap_x $corridor_y $tap_x $tap_y]]

# LEGS
# Liberty's fanout limit of 8 holds at the tap too, so the smallest group joins its nearest neighbour until the ungated
# groups and the large gates' legs number 8 at most. Ungated legs carry extra buffers at their ends, which stand in for
# the delay of a gated branch.
set groups {}
foreach region [lsort [array names sinks]] {
  foreach cluster [trunk_clusters $sinks($region)] { lappend groups $cluster }
}
while {[llength $groups] + [llength $large_gates] > 8} {
  set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  lassign [trunk_centre [lindex $groups 0]] x0 y0
  set nearest 1
  set distance 1e9
  for {set i 1} {$i < [llength $groups]} {incr i} {
    lassign [trunk_centre [lindex $groups $i]] x y
    if {abs($x - $x0) + abs($y - $y0) < $distance} {
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      set nearest $i
    }
  }
  set merged [concat [lindex $groups 0] [lindex $groups $nearest]]
  set groups [lreplace [lreplace $groups $nearest $nearest $merged] 0 0]
}
# The ungated legs are padded to the estimated delay of the slowest large gated branch.
set target 0.0
foreach inst $large_gates {
  lassign [plan::um [lindex [$inst getLocation] 0]] gate_x
  set gate_y [plan::um [lindex [$inst getLocation] 1]]
  set gated_sinks [trunk_sinks [[$inst findITerm GCLK] getNet]]
  set branch 0
  foreach cluster [trunk_clusters $gated_sinks] {
    lassign [trunk_centre $cluster] cx cy
    set branch [expr {max($branch, [trunk_stages [expr {abs($cx - $gate_x) + abs($cy - $gate_y)}]])}]
  }
  set to_gate [trunk_stages [expr {abs($gate_x - $tap_x) + abs($gate_y - $tap_y)}]]
  set target [expr {max($target, ($to_gate + $branch) * $::trunk_stage_ns + $::trunk_gate_ns)}]
}
set ::clock_tap_nets {}
trunk_legs $tap $tap_x $tap_y $groups $target ungated

# GATED BRANCHES
# Each clock gate drives one buffer. A large gate gets its own leg from the tap, and its buffer drives a leg to each
# cluster of its registers. The tree builder grows a small gated branch below the buffer alone.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set gated_sinks [trunk_sinks $gated]
  set box [$inst getBBox]
  set x [plan::um [$box xMin]]
  set y [plan::um [$box yMin]]
  set out [odb::dbNet_create $block clk_gated_[incr gates]]
  $out setSigType CLOCK
  set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_gate_buffer_$gates]
  $gate_buffer setLocation [$box xMin] [$box yMin]
  $gate_buffer setPlacementStatus PLACED
  [$gate_buffer findITerm A] connect $gated
  [$gate_buffer findITerm X] connect $out
  if {[lsearch -exact $large_gates $inst] < 0} {
    foreach sink $gated_sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $out
    }
    lappend ::clock_tap_nets [$out getName]
    continue
  }
  set clk [$inst findITerm CLK]
  $clk disconnect
  $clk connect [trunk_run $tap [list $tap_x $tap_y $tap_x $y $x $y]]
  trunk_legs $out $x $y [trunk_clusters $gated_sinks] 0.0 gate_$gates
}

# OTHER CLOCKS
foreach port {adc_fclk hclk} {
  lappend ::clock_tap_nets [[[$block findBTerm $port] getNet] getName]
}
global_connect

set ::env(CTS_ARGS) [list -clk_nets $::clock_tap_nets -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets]
puts "clock trunk: $::trunk_count buffers, [llength $::clock_tap_nets] nets for the tree builder"
