source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set ::trunk_spacing 450.0     ;# longest run between two trunk buffers
set ::trunk_cluster 256       ;# most sinks left to the tree builder under one leg
set ::trunk_span 300.0        ;# widest side of one leg's sink region, um
set ::trunk_large_gate 200    ;# gates with at least this many sinks move to the centre of their registers
set ::trunk_fanout 8          ;# Liberty's fanout limit
set ::trunk_pad_master sg13g2_buf_4
set ::trunk_leaf_master sg13g2_buf_4
set ::trunk_late_gates {u_pred/gen_tap*}   ;# gates whose legs are balanced late, by trunk_late
set ::trunk_late 0.12         ;# ns, one pad
set ::trunk_late_ceiling 2.56 ;# ns, latest arrival of a late leg on the legalized estimate
set ::trunk_count 0

# Places one clock buffer at x y (um), driven by net, and returns the net it drives.
proc trunk_buffer {net x y {master sg13g2_buf_16} {prefix clk_trunk}} {
  set block [ord::get_db_block]
  set name ${prefix}_[incr ::trunk_count]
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

# Sink pins as {iterm x y} in um, at the cell's centre or at a macro's pin
proc trunk_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] ok x y
      lappend found [list $iterm [plan::um $x] [plan::um $y]]
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend found [list $iterm [plan::um [expr {([$box xMin] + [$box xMax]) / 2}]] [plan::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $found
}

# Sinks split into {registers macros}, the macros' pins grouped by instance
proc trunk_split_macros {sinks} {
  set registers {}
  set macros [dict create]
  foreach sink $sinks {
    set inst [[lindex $sink 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros [$inst getName] $sink
    } else {
      lappend registers $sink
    }
  }
  return [list $registers [dict values $macros]]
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

# Halves a group of sinks across its longer side until every part is small and compact enough for three levels of
# the tree builder.
proc trunk_clusters {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::trunk_cluster && max($width, $height) <= $::trunk_span} { return [list $sinks] }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [trunk_clusters [lrange $sorted 0 [expr {$half - 1}]]] [trunk_clusters [lrange $sorted $half end]]]
}

proc trunk_path {x y cx cy} {
  if {$cx > $x} {
    return [list $x $y $x $cy $cx $cy]
  }
  return [list $x $y $cx $y $cx $cy]
}

# Drives every item from net at x y: a leg runs to each item, through a second level of tap buffers where there are
# more items than the fanout limit. An item is {cluster sinks} or {gate instance}. A cluster's leg ends in the net that
# the tree builder grows, and a gate's leg in its clock pin. Clusters and gates go to separate second-level taps where
# they can, and the legs of a tap without gates are noted, so that their common pads can sit ahead of the tap.
proc trunk_fanout {net x y items label} {
  if {[llength $items] > $::trunk_fanout} {
    set angles {}
    foreach item $items {
      lassign [trunk_item_centre $item] cx cy
      lappend angles [list [expr {atan2($cy - $y, $cx - $x)}] $item]
    }
    set sorted [lsort -index 0 [lmap pair [lsort -real -index 0 $angles] {lindex $pair 1}]]
    set taps [expr {int(ceil([llength $sorted] / double($::trunk_fanout)))}]
    if {$taps > $::trunk_fanout} { error "clock trunk: $label has [llength $items] items, more than two tap levels" }
    set size [expr {int(ceil([llength $sorted] / double($taps)))}]
    for {set t 0} {$t < $taps} {incr t} {
      set tap [trunk_buffer $net [expr {$x + 14.0 * ($t % 2)}] [expr {$y + [plan::row_height] * ($t / 2 + 1)}]]
      set part [lrange $sorted [expr {$t * $size}] [expr {($t + 1) * $size - 1}]]
      set first [dict size $::clock_legs]
      trunk_fanout $tap $x $y $part $label
      if {[lsearch -index 0 $part gate] < 0} {
        foreach leg [lrange [dict keys $::clock_legs] $first end] { dict set ::clock_leg_tap $leg [$tap getName] }
      }
    }
    return
  }
  foreach item $items {
    lassign $item kind what
    lassign [trunk_item_centre $item] cx cy
    set leg [trunk_run $net [trunk_path $x $y $cx $cy]]
    if {$kind eq "gate"} {
      [$what findITerm CLK] disconnect
      [$what findITerm CLK] connect $leg
      puts [format "clock leg %-10s gate %s at %4.0f %4.0f, net %s" $label [$what getName] $cx $cy [$leg getName]]
      continue
    }
    foreach sink $what {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leg
    }
    if {$kind eq "macro"} {
      puts [format "clock leg %-10s macro %s at %4.0f %4.0f, net %s" $label [[[lindex $what 0 0] getInst] getName] $cx $cy \
        [$leg getName]]
      continue
    }
    lappend ::clock_tap_nets [$leg getName]
    dict set ::clock_legs [$leg getName] $label
    puts [format "clock leg %-10s %5d sinks at %4.0f %4.0f, net %s" $label [llength $what] $cx $cy [$leg getName]]
  }
}

proc trunk_item_centre {item} {
  lassign $item kind what
  if {$kind eq "gate"} {
    set box [$what getBBox]
    return [list [plan::um [$box xMin]] [plan::um [$box yMin]]]
  }
  return [trunk_centre $what]
}

# Clock pins of registers and macros below net, through the buffers of the tree builder
proc trunk_leaf_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Latest arrival of the rising edge at the registers below each leg
proc trunk_leg_arrivals {} {
  estimate_parasitics -placement
  worst_slack -max
  array set arrival {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set arrival([[sta::sta_to_db_pin $pin] getInst]) [sta::time_sta_ui [$path arrival]]
    }
  }
  set legs {}
  dict for {name label} $::clock_legs {
    set latest {}
    set earliest {}
    foreach iterm [trunk_leaf_pins [[ord::get_db_block] findNet $name]] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![info exists arrival($inst)]} continue
      set latest [expr {$latest eq "" ? $arrival($inst) : max($latest, $arrival($inst))}]
      set earliest [expr {$earliest eq "" ? $arrival($inst) : min($earliest, $arrival($inst))}]
    }
    if {$latest eq ""} { error "clock trunk: no clk_core register below leg $name" }
    dict set legs $name [list $earliest $latest]
  }
  return $legs
}

# AFTER THE TREE
# This file is sourced again once the tree is built. Every leg is brought up to the latest leg without pads by
# buffers ahead of its last buffer, counted from the arrivals measured at the slow corner. The delay of one pad is
# measured from each round, and a leg that overshoots loses pads again. Pads that all legs of a second-level tap
# need are placed once, ahead of the tap.
#
# The predictor's tap registers take their update from the gradient registers, the block's longest path, and the
# two hang on different legs: on run 44's routed database the launch clock arrived 0.34 ns after the capture clock
# with the derates, and the path missed by 0.217 ns. Their legs are balanced trunk_late after the others. The tap
# registers launch only into the products, which had 0.37 ns or more, and into their own update, which both ends
# of the shift share. Two pads put tap 7's registers at 2.730 ns at slow, over the 2.7 ns cap, so one is used, and
# a late leg that ends over trunk_late_ceiling on the legalized tree's estimate gives it back: the routed extraction
# put these legs 0.08 to 0.13 ns later than that estimate (run 50, tap 2 at 2.713 ns), and the ceiling keeps 0.14 ns
# for it below the cap.
#
# The legs of one gate share their pads ahead of the gate's buffer, so that paths between them (a tap's lower bits
# feed its upper bits) keep the pads in their common clock path and lose no margin to the derates there.
proc trunk_pad {name} {
  set last [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
  lassign [$last getLocation] x y
  set input [[$last findITerm A] getNet]
  set output [trunk_buffer $input [plan::um $x] [plan::um $y] $::trunk_pad_master clk_pad]
  [$last findITerm A] disconnect
  [$last findITerm A] connect $output
  dict lappend ::clock_pads $name [[$output getFirstOutput] getInst]
}

proc trunk_unpad {name} {
  set pads [dict get $::clock_pads $name]
  set pad [lindex $pads end]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  dict set ::clock_pads $name [lrange $pads 0 end-1]
}

# Whether a leg belongs to a gate of trunk_late_gates
proc trunk_late_leg {name} {
  set label [dict get $::clock_legs $name]
  if {![dict exists $::clock_gate_labels $label]} { return 0 }
  return [string match $::trunk_late_gates [dict get $::clock_gate_labels $label]]
}

# Pads ahead of a leg, its own and those ahead of its second-level tap
proc trunk_pad_count {name} {
  set count [llength [dict get $::clock_pads $name]]
  if {[dict exists $::clock_leg_tap $name]} {
    incr count [llength [dict get $::clock_pads [dict get $::clock_leg_tap $name]]]
  }
  return $count
}

if {[info exists ::clock_legs]} {
  # LEAF BUFFERS
  # A tree builder's buffer that drives no other buffer has at most eight clock pins close by, so it takes buf_4. In
  # run 70 this cut the workload's estimated power by 4.9 mW, and the latest leg before pads came 0.01 ns later. The
  # legs are balanced afterwards with that delay.
  set leaf_master [[ord::get_db] findMaster $::trunk_leaf_master]
  set leaves 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq $::trunk_leaf_master} continue
    set leaf 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    }
    if {$leaf} {
      $inst swapMaster $leaf_master
      incr leaves
    }
  }
  puts "clock leaves: $leaves tree builder buffers take $::trunk_leaf_master"

  set_propagated_clock [all_clocks]
  set pad_ns 0.12
  set ::clock_pads [dict create]
  dict for {name label} $::clock_legs { dict set ::clock_pads $name {} }
  foreach tap [lsort -unique [dict values $::clock_leg_tap]] { dict set ::clock_pads $tap {} }
  set changed {}
  for {set round 1} {$round <= 6} {incr round} {
    set legs [trunk_leg_arrivals]
    set gains {}
    dict for {name step} $changed {
      lappend gains [expr {([lindex [dict get $legs $name] 1] - [lindex [dict get $before $name] 1]) / $step}]
    }
    if {[llength $gains]} { set pad_ns [expr {max(0.02, [tcl::mathop::+ {*}$gains] / [llength $gains])}] }
    set target 0.0
    dict for {name span} $legs {
      if {![trunk_pad_count $name] && ![trunk_late_leg $name]} { set target [expr {max($target, [lindex $span 1])}] }
    }
    set steps {}
    dict for {name span} $legs {
      set late [expr {[trunk_late_leg $name] ? $::trunk_late : 0.0}]
      set step [expr {int(round(($target + $late - [lindex $span 1]) / $pad_ns))}]
      dict set steps $name [expr {max($step, -[trunk_pad_count $name])}]
    }
    set changed {}
    set before $legs

    # A second-level tap takes the pads that all its legs need, and gives back those that all its legs have too many.
    foreach tap [lsort -unique [dict values $::clock_leg_tap]] {
      set wanted {}
      dict for {name other} $::clock_leg_tap {
        if {$other eq $tap} { lappend wanted [dict get $steps $name] }
      }
      set shift [tcl::mathfunc::min {*}$wanted]
      if {$shift < 0} {
        set shift [expr {max(-[llength [dict get $::clock_pads $tap]], min(0, [tcl::mathfunc::max {*}$wanted]))}]
      }
      for {set k 0} {$k < abs($shift)} {incr k} {
        if {$shift > 0} { trunk_pad $tap } else { trunk_unpad $tap }
      }
      dict for {name other} $::clock_leg_tap {
        if {$other eq $tap && $shift != 0} {
          dict set steps $name [expr {[dict get $steps $name] - $shift}]
          dict set changed $name $shift
        }
      }
    }

    dict for {name step} $steps {
      set step [expr {max($step, -[llength [dict get $::clock_pads $name]])}]
      for {set k 0} {$k < abs($step)} {incr k} {
        if {$step > 0} { trunk_pad $name } else { trunk_unpad $name }
      }
      set total [expr {$step + ([dict exists $changed $name] ? [dict get $changed $name] : 0)}]
      if {$total != 0} { dict set changed $name $total } else { dict unset changed $name }
    }
    puts [format "clock balance round %d: target %.3f ns, %d legs changed at %.3f ns a pad" $round $target \
      [dict size $changed] $pad_ns]
    if {![dict size $changed]} break
  }
  global_connect
  detailed_placement
  set legs [trunk_leg_arrivals]

  # A late leg over the ceiling once legalized gives back one pad, from its gate where the gate's legs share them.
  set trimmed {}
  dict for {name span} $legs {
    if {![trunk_late_leg $name] || [lindex $span 1] <= $::trunk_late_ceiling} continue
    set owner [expr {[dict exists $::clock_leg_tap $name] ? [dict get $::clock_leg_tap $name] : $name}]
    if {[lsearch -exact $trimmed $owner] < 0 && [llength [dict get $::clock_pads $owner]]} {
      trunk_unpad $owner
      lappend trimmed $owner
    }
  }
  if {[llength $trimmed]} {
    puts "clock balance: one pad taken from [llength $trimmed] late gates over [format %.3f $::trunk_late_ceiling] ns"
    global_connect
    detailed_placement
    set legs [trunk_leg_arrivals]
  }
  set total 0
  dict for {name pads} $::clock_pads { incr total [llength $pads] }
  dict for {name span} $legs {
    puts [format "clock leg %-18s %-10s %2d pads, registers %.3f to %.3f ns%s" $name [dict get $::clock_legs $name] \
      [trunk_pad_count $name] {*}$span [expr {[trunk_late_leg $name] ? ", late" : ""}]]
  }
  puts "clock balance: $total pads"
  unset_propagated_clock [all_clocks]
  return
}

# CAPTURE LEAF
source [file join [file dirname [info script]] capture_leaf.tcl]

# CLOCK WIRES
# Every clock net is routed on Metal4 and Metal5, so the tree is built and timed with their resistance and
# capacitance rather than the platform's average clock wire.
set_routing_layers -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}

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

# CLOCK GATES
# A gate with a large branch moves to the centre of its registers, so that its branch starts where its registers are.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [[$inst findITerm CLK] getNet] ne $root} continue
  lappend gates $inst
  set gated_sinks [trunk_sinks $gated]
  if {[llength $gated_sinks] >= $::trunk_large_gate} {
    lassign [trunk_centre $gated_sinks] x y
    $inst setLocation [plan::dbu $x] [[$inst getBBox] yMin]
  }
}

# SINKS BY REGION
# East of the tap, sinks go to channel A, channel B or the tracker row by height. The west region is split in quadrants.
set west_mid [expr {($core_lx + $tap_x) / 2}]
set height_mid [expr {($core_ly + $core_uy) / 2}]
array set sinks {}
lassign [trunk_split_macros [trunk_sinks $root]] root_sinks root_macros
foreach sink $root_sinks {
  lassign $sink iterm x y
  if {[lsearch -exact $gates [$iterm getInst]] >= 0} continue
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
# The tap drives a leg to every cluster of ungated sinks and to every clock gate, through a second level of tap
# buffers where there are more than eight.
#
# Each SRAM's clock pins take a leg of their own, with no tree builder levels and no pads, so that the macros are
# clocked 0.5 to 1.3 ns ahead of the registers. The RAMs' input hold (0.85 to 1.08 ns at slow) then needs few delay
# cells, and the read path gains the same time. With the macros among the registers, the tree's hold repair added 528
# delay cells (run 65); with legs of their own it added 39 (run 67).
set ::clock_tap_nets {}
set ::clock_legs [dict create]
set ::clock_leg_tap [dict create]
set items {}
foreach region [lsort [array names sinks]] {
  foreach cluster [trunk_clusters $sinks($region)] { lappend items [list cluster $cluster] }
}
foreach inst $gates { lappend items [list gate $inst] }
foreach macro $root_macros { lappend items [list macro $macro] }
trunk_fanout $tap $tap_x $tap_y $items tap

# GATED BRANCHES
# Each clock gate drives one buffer, because the gate cannot drive eight flops within the slew limit. The buffer
# drives the gate's registers as one leg of the tree builder, or legs to clusters of them where they are many. It is
# sized to that load: up to eight registers take buf_4, one cluster that the tree builder splits takes buf_8, and
# legs to several clusters or to a macro keep buf_16.
set gate_count 0
set ::clock_gate_labels [dict create]
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set box [$inst getBBox]
  set x [plan::um [$box xMin]]
  set y [plan::um [$box yMin]]
  lassign [trunk_split_macros [trunk_sinks $gated]] gated_sinks gated_macros
  set clusters [trunk_clusters $gated_sinks]
  if {[llength $clusters] > 1 || [llength $gated_macros]} {
    set gate_master sg13g2_buf_16
  } elseif {[llength $gated_sinks] <= 8} {
    set gate_master sg13g2_buf_4
  } else {
    set gate_master sg13g2_buf_8
  }
  set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] clk_gate_buffer_[incr gate_count]]
  dict set ::clock_gate_labels gate_$gate_count [string map {\\ {}} [$inst getName]]
  $gate_buffer setLocation [$box xMin] [$box yMin]
  $gate_buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block clk_gated_$gate_count]
  $out setSigType CLOCK
  [$gate_buffer findITerm A] connect $gated
  [$gate_buffer findITerm X] connect $out
  if {[llength $clusters] == 1 && ![llength $gated_macros]} {
    foreach sink $gated_sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $out
    }
    lappend ::clock_tap_nets [$out getName]
    dict set ::clock_legs [$out getName] gate_$gate_count
    puts [format "clock leg %-10s %5d sinks at %4.0f %4.0f, net %s, %s" gate_$gate_count [llength $gated_sinks] $x $y \
      [$out getName] $gate_master]
    continue
  }
  trunk_fanout $out $x $y [concat [lmap cluster $clusters {list cluster $cluster}] \
    [lmap macro $gated_macros {list macro $macro}]] gate_$gate_count
  dict for {leg label} $::clock_legs {
    if {$label eq "gate_$gate_count" && ![dict exists $::clock_leg_tap $leg]} { dict set ::clock_leg_tap $leg [$out getName] }
  }
}

# OTHER CLOCKS
# hclk's tree is left to the tree builder, and adc_fclk's is built with the capture leaf. A clock gate on either is a
# sink of that tree, and the net behind it is listed as well, since the tree builder grows a tree only under the nets
# it is given. Such a net is renamed first, because the tree builder does not find a listed name with escaped
# brackets (CTS-0056).
set other_roots [list [[[$block findBTerm hclk] getNet] getName]]
lappend ::clock_tap_nets {*}$other_roots
set gate_roots [concat $other_roots $::capture_tree_nets]
set other_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [[[$inst findITerm CLK] getNet] getName] ni $gate_roots} continue
  set name [$gated getName]
  $gated rename clk_gated_other_[incr other_count]
  lappend ::clock_tap_nets [$gated getName]
  puts "clock gate [$inst getName] on [[[$inst findITerm CLK] getNet] getName]: tree under [$gated getName], was $name"
}
global_connect

set ::env(CTS_ARGS) [list -clk_nets $::clock_tap_nets -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -dont_use_dummy_load -repair_clock_nets]
puts "clock trunk: $::trunk_count buffers, [llength $::clock_tap_nets] nets for the tree builder"
