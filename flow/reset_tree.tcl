# RESET DISTRIBUTION
# repair_design buffers a net of a few thousand loads as long chains of small buffers: in run 30 the core reset
# reached the echo canceller through nine buf_1 stages and missed recovery by 0.105 ns. Each reset leaving a
# synchronizer is distributed here like a clock instead. Its loads are split by location into groups of at most eight,
# each group gets a buffer at its centre, and the buffers are grouped again until the synchronizer drives at most eight.
#
# The scan enable's 4,092 loads got 738 fanout buffers from repair_design in run 67, where a tree of eight needs 585.
# It is built the same way, with buf_4 beside its loads, since it changes only in test.
set reset_fanout 8

# Each cut splits the loads in proportion to the groups on either side, so that every group but a few holds the
# full fanout. Halving instead gave 712 buffers for the 4,155 scan enable loads in run 97, against 596 at full fanout.
proc reset_groups {points size} {
  set count [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [reset_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [reset_groups [lrange $sorted $cut end] $size]]
}

# The scan stitching before this edits the netlist through the database, and insert_buffer then stops on stale
# parasitics (EST-0104), so they are estimated again first.
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_nets {}
foreach inst [$block getInsts] {
  if {![string match u_*reset_sync/* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > $reset_fanout + 1} { lappend reset_nets [$iterm getNet] }
  }
}
if {![llength $reset_nets]} { error "reset_tree: no reset synchronizer drives more than $reset_fanout loads" }
set trees [lmap net $reset_nets { list $net sg13g2_buf_8 sg13g2_buf_8 reset_tree }]

# The port's own buffer, where placement added one, drives the scan enable's tree.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] getFirstOutput] getNet]
}
if {[llength [$scan_enable getITerms]] <= $reset_fanout + 1} { error "reset_tree: scan_en drives no more than $reset_fanout loads" }
lappend trees [list $scan_enable sg13g2_buf_4 sg13g2_buf_8 scan_enable_tree]

foreach tree $trees {
  lassign $tree net leaf_buffer upper_buffer prefix
  set name [$net getName]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend points [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set loads [llength $points]
  set level 0
  set buffers 0
  while {[llength $points] > $reset_fanout} {
    incr level
    set next {}
    set index 0
    foreach group [reset_groups $points $reset_fanout] {
      set x [expr {([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]]) / [llength $group]}]
      set y [expr {([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]]) / [llength $group]}]
      set buffer_name "${prefix}_${name}_${level}_$index"
      set buffer [insert_buffer -net $name -load_pins [lmap point $group { lindex $point 0 }] \
        -buffer_cell [expr {$level == 1 ? $leaf_buffer : $upper_buffer}] \
        -location [list $x $y] -buffer_name $buffer_name -net_name "${buffer_name}_net"]
      lappend next [list [get_pins [get_full_name $buffer]/A] $x $y]
      incr index
      incr buffers
    }
    set points $next
  }
  set driven [llength [[$block findNet $name] getITerms]]
  if {$driven > $reset_fanout + 1} { error "reset_tree: $name still drives [expr {$driven - 1}] loads" }
  puts "reset_tree: $name, $loads loads, $buffers buffers in $level levels"
}
