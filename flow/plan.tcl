namespace eval plan {
  variable corridor 40.0                                ;# clock corridor east and south of the echo stack
  variable channel 120.0                                ;# echo channels A and B
  variable gap 20.0                                     ;# least space between two macros
  variable halo 5.0                                     ;# rows kept clear around each macro
  variable x_grid 3.36                                  ;# common multiple of the site width and the Metal2 pitch
  variable echo_master RM_IHPSG13_2P_256x32_c2_bm_bist
  variable history_master RM_IHPSG13_1P_256x48_c2_bm_bist
}

proc plan::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Edge of a master that holds its signal pins, as drawn at R0
proc plan::pin_edge {master} {
  set height [$master getHeight]
  set width [$master getWidth]
  set bottom 0
  set top 0
  set sides 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          incr bottom
        } elseif {[$box yMax] == $height} {
          incr top
        } elseif {[$box xMin] == 0 || [$box xMax] == $width} {
          incr sides
        }
      }
    }
  }
  if {$bottom > 0 && $top == 0 && $sides == 0} { return bottom }
  if {$top > 0 && $bottom == 0 && $sides == 0} { return top }
  error "[$master getName] has signal pins on several edges ($bottom bottom, $top top, $sides sides)"
}

# Orientation that turns a master's pins up or down
proc plan::facing {master direction} {
  if {[pins_face $master R0] eq $direction} { return R0 }
  return MX
}

# Direction in which a placed macro's pins face
proc plan::pins_face {master orient} {
  set edge [pin_edge $master]
  if {$orient in {R0 MY}} { return [expr {$edge eq "bottom" ? "down" : "up"}] }
  return [expr {$edge eq "bottom" ? "up" : "down"}]
}

proc plan::instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc plan::row_height {} {
  return [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
}

# Macro sites as {instance x y orientation}, in um from the die origin
proc plan::macro_sites {} {
  variable corridor
  variable channel
  variable gap
  variable x_grid
  variable echo_master
  variable history_master

  set core [[ord::get_db_block] getCoreArea]
  set core_lx [um [$core xMin]]
  set core_ly [um [$core yMin]]
  set core_ux [um [$core xMax]]
  set core_uy [um [$core yMax]]
  set row [row_height]
  set sites {}

  # ECHO STACK
  set echo [instances $echo_master]
  if {[llength $echo] != 4} { error "expected 4 instances of $echo_master, found [llength $echo]" }
  set master [[lindex $echo 0] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set x [expr {floor(($core_ux - $corridor - $width) / $x_grid) * $x_grid}]
  set y [expr {$core_ly + $corridor}]
  foreach inst $echo direction {up down up down} space [list $channel $gap $channel 0] {
    set y [expr {$core_ly + ceil(($y - $core_ly) / $row - 1e-6) * $row}]
    lappend sites [list $inst $x $y [facing $master $direction]]
    set y [expr {$y + $height + $space}]
  }
  set echo_top $y

  # HISTORY ROW
  set history [instances $history_master]
  if {[llength $history] != 2} { error "expected 2 instances of $history_master, found [llength $history]" }
  set master [[lindex $history 0] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set y [expr {$core_ly + floor(($core_uy - $height - $core_ly) / $row) * $row}]
  if {$y - $echo_top < $gap} { error "history row at y $y meets the echo stack, which ends at y $echo_top" }
  set x_east [expr {floor(($core_ux - $corridor - $width) / $x_grid) * $x_grid}]
  set x_west [expr {floor(($x_east - $gap - $width) / $x_grid) * $x_grid}]
  if {$x_west < $core_lx} { error "history row does not fit the core width" }
  foreach inst $history x [list $x_west $x_east] {
    lappend sites [list $inst $x $y [facing $master down]]
  }

  return $sites
}
