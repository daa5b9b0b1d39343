source [file join [file dirname [info script]] plan.tcl]

# MACROS
set sites [plan::macro_sites]
foreach site $sites {
  lassign $site inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows are cut around each macro too, but the global placer only keeps out of placement blockages.
set block [ord::get_db_block]
set halo [plan::dbu $plan::halo]
foreach site $sites {
  set box [[lindex $site 0] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# DEAD GAPS
# A gap that no macro's pins face can only be reached on Metal5, so it is blocked for cells.
foreach lower $sites {
  foreach upper $sites {
    set a [[lindex $lower 0] getBBox]
    set b [[lindex $upper 0] getBBox]
    set stacked [expr {[$a xMin] == [$b xMin] && [$b yMin] > [$a yMax] && [$b yMin] - [$a yMax] < [plan::dbu $plan::channel]}]
    set beside [expr {[$a yMin] == [$b yMin] && [$b xMin] > [$a xMax] && [$b xMin] - [$a xMax] < [plan::dbu $plan::channel]}]
    if {$stacked && [plan::pins_face [[lindex $lower 0] getMaster] [lindex $lower 3]] eq "down"
        && [plan::pins_face [[lindex $upper 0] getMaster] [lindex $upper 3]] eq "up"} {
      odb::dbBlockage_create $block [$a xMin] [$a yMax] [$a xMax] [$b yMin]
    }
    if {$beside} {
      odb::dbBlockage_create $block [$a xMax] [$a yMin] [$b xMin] [$a yMax]
    }
  }
}

# TIE CELLS
# The SRAM pins' tie cells are shared here, so that the floorplan holds the tie cells that the layout keeps.
set tie_macro_pins_only 1
source [file join [file dirname [info script]] tie_share.tcl]
