set limit_insertion 2.7
set limit_skew 0.6
set limit_fanout 8

source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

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

# FANOUT
# Liberty's fanout limit holds on every net of every clock's network, traced from its port through buffers, inverters,
# delay cells and clock gates.
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
array set seen {}
set wide {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [info exists seen([$net getName])]} continue
  set seen([$net getName]) 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend nets [[$inst getFirstOutput] getNet]
    } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  if {$loads > $limit_fanout} { lappend wide [list $loads [$net getName]] }
}
set wide [lsort -integer -decreasing -index 0 $wide]
puts [format "clock nets over a fanout of %d: %d of %d%s" $limit_fanout [llength $wide] [array size seen] \
  [expr {[llength $wide] ? ", largest [lindex $wide 0 0] on [lindex $wide 0 1]" : ""}]]

# LIMITS
set failures 0
if {$latest > $limit_insertion} {
  puts [format "FAIL insertion %.3f ns is over %.1f ns" $latest $limit_insertion]
  incr failures
}
if {$skew > $limit_skew} {
  puts [format "FAIL skew %.3f ns is over %.1f ns" $skew $limit_skew]
  incr failures
}
if {[llength $wide]} {
  puts [format "FAIL fanout %d on %s is over %d, and %d more clock nets" [lindex $wide 0 0] [lindex $wide 0 1] \
    $limit_fanout [expr {[llength $wide] - 1}]]
  incr failures
}
if {$failures} { exit 1 }
puts "clock_insertion: $corner PASS"
