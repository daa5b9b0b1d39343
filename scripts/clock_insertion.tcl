source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(CLOCK_CORNER)
set limit_insertion 2.7
set limit_skew 0.6

# One corner is loaded, so every arrival is that corner's.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# ARRIVALS
# The late arrival of the rising edge at every register and macro clock pin of clk_core, with the derates applied.
worst_slack -max
set registers {}
set macros {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    puts "FAIL no clk_core arrival at [get_full_name $pin]"
    exit 1
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macros [list $arrival [get_full_name $pin]]
  } else {
    lappend registers [list $arrival [get_full_name $pin]]
  }
}
if {![llength $registers]} {
  puts "FAIL clk_core reaches no register"
  exit 1
}

set registers [lsort -real -index 0 $registers]
lassign [lindex $registers 0] earliest earliest_pin
lassign [lindex $registers end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "clk_core %s: %d registers, insertion %.3f to %.3f ns, skew %.3f ns" $corner [llength $registers] $earliest $latest $skew]
puts [format "  latest %s, earliest %s" $latest_pin $earliest_pin]
if {[llength $macros]} {
  set macros [lsort -real -index 0 $macros]
  puts [format "clk_core %s: %d macro clock pins, %.3f to %.3f ns" $corner [llength $macros] [lindex $macros 0 0] [lindex $macros end 0]]
}

# LIMITS
# The limits bind at the slow corner. The fast corner is reported only.
if {$corner ne "slow"} {
  puts "clock_insertion: $corner corner reported"
  exit 0
}
set failures 0
if {$latest > $limit_insertion} {
  puts [format "FAIL insertion %.3f ns is over %.1f ns" $latest $limit_insertion]
  incr failures
}
if {$skew > $limit_skew} {
  puts [format "FAIL skew %.3f ns is over %.1f ns" $skew $limit_skew]
  incr failures
}
if {$failures} { exit 1 }
puts "clock_insertion: PASS"
