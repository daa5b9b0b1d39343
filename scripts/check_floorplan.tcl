source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] .. flow plan.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0
set opens 0

# LISTED MISSES
# A miss listed in the open list (name, a tab, the reason) is reported as OPEN with its reason and does not fail the
# check; a listed item that passes, or that the check never reaches, fails it, so the list cannot go stale.
set open_list [dict create]
set open_file [expr {[info exists ::env(FLOORPLAN_OPEN)] ? $::env(FLOORPLAN_OPEN) \
  : [file join [file dirname [file normalize [info script]]] .. flow floorplan_open.txt]}]
if {$open_file ne "" && [file exists $open_file]} {
  set file [open $open_file]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 2 || [lindex $fields 1] eq ""} {
      puts "FAIL open list: unparsed line in $open_file: $line"
      exit 1
    }
    dict set open_list [lindex $fields 0] [lindex $fields 1]
  }
  close $file
}
set open_seen {}

proc result {name ok message} {
  global failures opens open_list open_seen
  if {[dict exists $open_list $name]} {
    lappend open_seen $name
    if {$ok} {
      puts "FAIL $name: $message, but listed as open: take it off the open list"
      incr failures
    } else {
      puts "OPEN $name: $message (listed: [dict get $open_list $name])"
      incr opens
    }
  } elseif {$ok} {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: $message"
    incr failures
  }
}

proc box_um {box} {
  return [list [plan::um [$box xMin]] [plan::um [$box yMin]] [plan::um [$box xMax]] [plan::um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# UTILIZATION
# Cells and macros over the core, as the floorplan step left them.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - 52.0) <= 2.0}] [format "%.2f%% at floorplan (52 +/- 2)" $utilization]

# ASPECT
set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
result aspect [expr {abs($aspect - 1.4) <= 0.02}] [format "die %.2f x %.2f um, %.3f:1 (1.4 +/- 0.02)" \
  [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $aspect]

# MACRO SPACING
set spacing_ok 1
set closest 1e9
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    lassign [box_um [$a getBBox]] ax1 ay1 ax2 ay2
    lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
    set apart [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
    set closest [expr {min($closest, $apart)}]
    if {$apart < $plan::gap - 0.001} {
      result "macro spacing" 0 [format "%s and %s are %.2f um apart" [$a getName] [$b getName] $apart]
      set spacing_ok 0
    }
  }
}
if {$spacing_ok} { result "macro spacing" 1 [format "%d macros, closest pair %.2f um apart (at least %.0f)" [llength $macros] $closest $plan::gap] }

# CORRIDOR
set echo [plan::instances $plan::echo_master]
set east [tcl::mathfunc::min {*}[lmap inst $echo { expr {$core_ux - [plan::um [[$inst getBBox] xMax]]} }]]
set south [tcl::mathfunc::min {*}[lmap inst $echo { expr {[plan::um [[$inst getBBox] yMin]] - $core_ly} }]]
result corridor [expr {$east >= $plan::corridor - 0.001 && $south >= $plan::corridor - 0.001}] \
  [format "echo stack %.2f um from the east and %.2f um from the south core edge (at least %.0f)" $east $south $plan::corridor]

# KEEP-OUTS
# Every macro and its halo must lie under a hard placement blockage, and every gap that no macro's pins face must be
# blocked too. Once the cells are legal, none may sit within the halo.
set halo [plan::dbu $plan::halo]
set intruders 0
proc blocked {x1 y1 x2 y2} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set c [$blockage getBBox]
    if {![$blockage isSoft] && [$c xMin] <= $x1 && [$c yMin] <= $y1 && [$c xMax] >= $x2 && [$c yMax] >= $y2} { return 1 }
  }
  return 0
}
foreach macro $macros {
  set m [$macro getBBox]
  if {![blocked [expr {[$m xMin] - $halo}] [expr {[$m yMin] - $halo}] [expr {[$m xMax] + $halo}] [expr {[$m yMax] + $halo}]]} {
    result keep-out 0 "[$macro getName] and its $plan::halo um halo are not under a placement blockage"
    incr intruders
  }
}
set legal [expr {[env_var_or_empty CHECK_LEGAL] ne "0"}]
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set m [$macro getBBox]
    if {$x > [$m xMin] - $halo && $x < [$m xMax] + $halo && $y > [$m yMin] - $halo && $y < [$m yMax] + $halo} {
      if {[incr intruders] <= 5} {
        result keep-out 0 "[$inst getName] lies within $plan::halo um of [$macro getName]"
      }
    }
  }
}
set dead_gaps 0
foreach lower $macros {
  foreach upper $macros {
    set a [$lower getBBox]
    set b [$upper getBBox]
    if {[$a xMin] != [$b xMin] || [$b yMin] <= [$a yMax] || [$b yMin] - [$a yMax] > [plan::dbu $plan::channel]} continue
    if {[plan::pins_face [$lower getMaster] [$lower getOrient]] eq "up" || [plan::pins_face [$upper getMaster] [$upper getOrient]] eq "down"} continue
    incr dead_gaps
    if {![blocked [$a xMin] [$a yMax] [$a xMax] [$b yMin]]} {
      result keep-out 0 "the gap between [$lower getName] and [$upper getName] is not blocked"
      incr intruders
    }
  }
}
if {!$intruders} {
  result keep-out 1 "[llength $macros] macro halos and $dead_gaps dead gaps blocked[expr {$legal ? ", no cell within $plan::halo um of a macro" : ", cells not legal yet"}]"
}

# ORIENTATION
# Every macro's pins must face open core: no other macro and no core edge within 100 um in front of them.
set reach [plan::dbu 100.0]
set facing_ok 1
set core_box [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set face [plan::pins_face [$inst getMaster] [$inst getOrient]]
  if {$face eq "up"} {
    set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
  } else {
    set front [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
  }
  lassign $front fx1 fy1 fx2 fy2
  set blocked [expr {$fy1 < [$core_box yMin] || $fy2 > [$core_box yMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$o xMin] < $fx2 && $fx1 < [$o xMax] && [$o yMin] < $fy2 && $fy1 < [$o yMax]} { set blocked 1 }
  }
  if {$blocked} {
    result orientation 0 "[$inst getName] at [$inst getOrient] has its pins facing $face into a macro or the core edge"
    set facing_ok 0
  }
}
if {$facing_ok} { result orientation 1 "[llength $macros] macros have their pins facing open core" }

# PIN SIDES
set expected {
  clk_core south rst_core_n south
  adc_fclk west rst_adc_n west adc_data* west adc_ovr west
  dec_data* east dec_valid east
  bc_sym south bc_stb south
  hclk north hresetn north hsel north hwrite north hready north haddr* north htrans* north hsize* north
  hwdata* north hrdata* north hreadyout north hresp north
  test_mode south scan_en south scan_in* south scan_out* south
}
set history_west [tcl::mathfunc::min {*}[lmap inst [plan::instances $plan::history_master] { plan::um [[$inst getBBox] xMin] }]]
set width [expr {$die_ux - $die_lx}]
set height [expr {$die_uy - $die_ly}]
set misplaced 0
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern wanted} $expected {
    if {[string match $pattern $name]} { set side $wanted; break }
  }
  incr count
  set placed ""
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [[$block getDieArea] xMin]} { set placed west }
      if {[$box xMax] >= [[$block getDieArea] xMax]} { set placed east }
      if {[$box yMin] <= [[$block getDieArea] yMin]} { set placed south }
      if {[$box yMax] >= [[$block getDieArea] yMax]} { set placed north }
      set x [plan::um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [plan::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set where ok
  if {$side eq ""} {
    set where "not in the pin table"
  } elseif {$placed ne $side} {
    set where "on the [expr {$placed eq "" ? "inside" : $placed}] side, not the $side"
  } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    set where "on $layer"
  } elseif {$name in {clk_core rst_core_n} && $x < $die_ux - 150.0} {
    set where [format "at x %.1f, more than 150 um from the south-east corner" $x]
  } elseif {[string match adc* $name] || $name eq "rst_adc_n"} {
    if {abs($y - ($die_ly + $height / 2)) > $height / 6} { set where [format "at y %.1f, outside the middle third" $y] }
  } elseif {$side eq "north" && $x > $history_west} {
    set where [format "at x %.1f, east of the history RAMs" $x]
  } elseif {[string match scan* $name] || [string match test* $name]} {
    if {$x > $die_lx + $width / 2} { set where [format "at x %.1f, outside the west half" $x] }
  }
  if {$where ne "ok"} {
    if {[incr misplaced] <= 10} { result "pin side" 0 "$name is $where" }
  }
}
if {!$misplaced} { result "pin side" 1 "$count signal pins on their sides" }

# ROUTING LAYERS
set minimum [env_var_or_empty MIN_ROUTING_LAYER]
set maximum [env_var_or_empty MAX_ROUTING_LAYER]
set above 0
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set segments {POINT POINT_EXT}
set segments [lmap name $segments { set ::odb::dbWireDecoder_$name }]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$step in $segments && [[$decoder getLayer] getRoutingLevel] > $top_level} { incr above; break }
  }
}
result "routing layers" [expr {$minimum eq "Metal2" && $maximum eq "Metal5" && !$above}] \
  "signals on $minimum to $maximum, $above nets with wires above Metal5"

# CHAINS
# A chain runs from a scan_in port through the scan data pins of its flops to the scan_out port of the same index,
# through buffers on the way. Every scan flop is in a chain, every flop of a chain has the chain's clock, clk_core's
# six chains differ by one flop at most, and no chain ends on a synchronizer's first stage.
proc clock_port {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}
proc scan_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return {none {}}
}
# Spare flops stay out of the chains, and so do those that a metal-only change has taken into use.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[regexp {^spare_[0-9]+_flop_} [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {!$scan_flops && [env_var_or_empty SCAN_REPLACE_TCL] eq ""} {
  puts "SKIP chains: the flow inserts no scan yet, so chains are not judged"
} else {
  set lengths {}
  set faults {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set length 0
    set last ""
    lassign [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]] kind next
    set clock [lindex {clk_core clk_core clk_core clk_core clk_core clk_core hclk adc_fclk} $chain]
    while {$kind eq "flop" && $length <= $scan_flops} {
      incr length
      set last [$next getName]
      set port [clock_port [[$next findITerm CLK] getNet]]
      if {$port ne $clock && [llength $faults] < 10} { lappend faults "$last in chain $chain is clocked by '$port', not $clock" }
      lassign [scan_next [[$next findITerm Q] getNet]] kind next
    }
    lappend lengths $length
    if {$kind ne "port" || $next ne "scan_out\[$chain\]"} { lappend faults "scan_in\[$chain\] reaches $kind $next after $length flops" }
    if {[regexp {/meta[\\$]} $last]} { lappend faults "chain $chain ends on the synchronizer stage $last" }
  }
  set core [lrange $lengths 0 5]
  if {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core] > 1} { lappend faults "clk_core chains unbalanced" }
  if {[tcl::mathop::+ {*}$lengths] != $scan_flops} { lappend faults "[tcl::mathop::+ {*}$lengths] of $scan_flops scan flops in chains" }
  result chains [expr {![llength $faults]}] "lengths [join $lengths {, }] ([join [concat $faults [list "$scan_flops scan flops, $spare_flops spare flops outside the chains"]] {; }])"
}

foreach name [dict keys $open_list] {
  if {[lsearch -exact $open_seen $name] < 0} {
    puts "FAIL $name: listed as open, but the check has no item of that name"
    incr failures
  }
}
if {$opens} {
  puts "check_floorplan: $opens listed misses"
}
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
if {$opens} {
  puts "check_floorplan: OPEN, every miss listed"
} else {
  puts "check_floorplan: PASS"
}
