# SPARE CELLS
# Clusters of spare cells on a regular grid over the standard-cell area, for a later metal-only change. A grid point
# that falls on a macro or its halo moves to the nearest point clear of it, and one that then lands within half a
# pitch of a kept point is dropped. A cluster's inputs go to tie-low cells of its own, eight to a cell, which the
# tie sharing leaves alone, so a spare flop sits in reset with its clock held low. Outputs stay open. The gates are
# made dont_touch once the ties are shared (post_global_place.tcl).
set spare_pitch 240.0
set spare_halo 15.0
set tie_fanout 8
set spare_cells {
  nand2 sg13g2_nand2_1 3
  nor2 sg13g2_nor2_1 3
  inv sg13g2_inv_1 3
  a21oi sg13g2_a21oi_1 3
  xor2 sg13g2_xor2_1 1
  xnor2 sg13g2_xnor2_1 1
  mux2 sg13g2_mux2_1 2
  buf sg13g2_buf_4 1
  flop sg13g2_sdfrbpq_1 2
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] / double($dbu) - $spare_halo}] [expr {[$box yMin] / double($dbu) - $spare_halo}] \
    [expr {[$box xMax] / double($dbu) + $spare_halo}] [expr {[$box yMax] / double($dbu) + $spare_halo}]]
}

proc spare_inside {x y keep_out} {
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

proc spare_clear_point {x y keep_out} {
  if {![spare_inside $x $y $keep_out]} { return [list $x $y] }
  set best {}
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      if {[spare_inside $cx $cy $keep_out]} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
  }
  return [lrange $best 1 2]
}

# GRID
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $rows}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
    lassign [spare_clear_point $x $y $keep_out] x y
    set x [expr {min(max($x, $core_x0 + 30.0), $core_x1 - 60.0)}]
    set y [expr {min(max($y, $core_y0 + 10.0), $core_y1 - 20.0)}]
    set near 0
    foreach point $points {
      if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < $spare_pitch / 2} { set near 1 }
    }
    if {!$near} { lappend points [list $x $y] }
  }
}

# CLUSTERS
# The cells of a cluster start in three rows of about 45 um at its point, and the detailed placer legalizes them.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set tielo [$db findMaster sg13g2_tielo]
set cluster 0
set created 0
set ties 0
foreach point $points {
  lassign $point x0 y0
  set x $x0
  set y $y0
  set inputs {}
  foreach {kind master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_${index}"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      if {$x - $x0 > 45.0} {
        set x $x0
        set y [expr {$y + $row_height}]
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth] / double($dbu)}]
      incr created
    }
  }

  # Ties of the cluster's own, each driving eight of its inputs in the order the cells were laid out.
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set group [lrange $inputs $first [expr {$first + $tie_fanout - 1}]]
    set tie [odb::dbInst_create $block $tielo "spare_tie_${cluster}_[expr {$first / $tie_fanout}]"]
    set net [odb::dbNet_create $block "spare_tie_${cluster}_[expr {$first / $tie_fanout}]"]
    [$tie findITerm L_LO] connect $net
    foreach iterm $group { $iterm connect $net }
    set first_inst [[lindex $group 0] getInst]
    lassign [$first_inst getLocation] tie_x tie_y
    $tie setLocation $tie_x [expr {$tie_y + round(2 * $row_height * $dbu)}]
    $tie setPlacementStatus PLACED
    incr ties
  }
  puts [format "spares: cluster %d at (%.1f, %.1f)" $cluster $x0 $y0]
  incr cluster
}
puts "spares: $cluster clusters of [tcl::mathop::+ {*}[lmap {kind master count} $spare_cells { set count }]] cells,\
  $created cells and $ties tie cells, pitch $spare_pitch um on a $columns by $rows grid"
