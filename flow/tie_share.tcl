# TIE SHARING
# The floorplan step gives every tied pin a tie cell of its own: 1,757 in run 97, most of them on the SRAMs' bit mask,
# BIST and delay pins along their bottom edges. The loads of each kind are split by location into groups of at most
# eight within a square of tie_reach, and each group keeps one tie cell at its centre. Macro placement shares the ties
# of the SRAM pins, whose places are then known, and global placement shares them all again with the cells placed.
set tie_fanout 8
set tie_reach 80.0
if {![info exists tie_macro_pins_only]} { set tie_macro_pins_only 0 }

# A cut splits the loads in proportion to the groups on either side, as the reset trees do.
proc tie_groups {points size reach} {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1 && $span_x <= $reach && $span_y <= $reach} { return [list $points] }
  set groups [expr {max($groups, 2)}]
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [tie_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $reach] \
    [tie_groups [lrange $sorted $cut end] $size $reach]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set ties {}
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [string match spare_tie_* [$inst getName]]} continue
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 1]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    set on_macros 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      if {![[[$iterm getInst] getMaster] isBlock]} { set on_macros 0 }
    }
    if {$tie_macro_pins_only && !$on_macros} continue
    lappend ties $inst
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {![llength $points]} { error "tie_share: no $master_name drives a pin" }

  set kept 0
  set spare $ties
  foreach group [tie_groups $points $tie_fanout $tie_reach] {
    # Groups beyond the cells in hand get a new tie cell.
    if {[llength $spare]} {
      set tie [lindex $spare 0]
      set spare [lrange $spare 1 end]
      set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]]
      set net [$output getNet]
    } else {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "tie_share_${master_name}_$kept"]
      set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]]
      set net [odb::dbNet_create $block "tie_share_${master_name}_$kept"]
      $output connect $net
    }
    foreach point $group {
      set iterm [lindex $point 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    incr kept
  }

  # Ties left without a load go, with their nets.
  foreach tie $spare {
    set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]]
    set net [$output getNet]
    if {[llength [$net getITerms]] != 1} { error "tie_share: [$tie getName] still drives [$net getName]" }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "tie_share: $master_name, [llength $points] pins, [llength $ties] cells before, $kept after"
}
