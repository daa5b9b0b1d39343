source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# CONSTRAINTS
# The flow's SDC is read again, with every object query required to match something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "COMMAND [lindex $args end] matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "reading $::env(SDC_FILE): $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Inputs without a delay are the asynchronous resets, which set_max_delay bounds, so only endpoints, clocks and loops are checked.
set problems [sta::check_timing_cmd 0 1 1 1 1 1 1]
# Free spare flops have their clock tied low, so their clock pins are unclocked, and so is nothing else.
foreach problem $problems {
  set pins [lrange $problem 1 end]
  if {[string match "*unclocked register/latch pins*" [lindex $problem 0]] && [llength $pins] > 0 &&
      [llength [lsearch -all -regexp $pins {^spare_[0-9]+_flop_[0-9]+/CLK$}]] == [llength $pins]} {
    puts "constraints: [llength $pins] unclocked pins, all of them clock pins of spare flops"
    continue
  }
  fail "timing setup: [lindex $problem 0] [lrange $problem 1 10]"
}
puts "constraints: [llength $problems] setup problems"

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} { fail "macro [$inst getName] is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro [$inst getName] is off the manufacturing grid" }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$unconnected > 10} { fail "[expr {$unconnected - 10}] more supply pins are unconnected" }
# Before legalization the cells need not sit on the rails, so only the grid itself is checked there.
set grid_args [expr {[env_var_or_empty CHECK_LEGAL] eq "0" ? {-floorplanning} : {}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    fail "power grid $net: $message"
  }
}
puts "supplies: $unconnected unconnected pins"

if {$failures} {
  puts "flow_checks: $failures failures"
  exit 1
}
puts "flow_checks: PASS"
