source [file join [file dirname [info script]] plan.tcl]

# The kit has no tap or end-cap cells, so rows are only cut around the macros.
cut_rows -halo_width_x $plan::halo -halo_width_y $plan::halo

# NARROW ROWS
# A row piece left in the gap beside a macro is too short for any TopMetal1 strap to cross, so its rails could not
# reach the grid (PDN-0179). The dead gaps are blocked for cells anyway, so such pieces are removed.
set block [ord::get_db_block]
set shortest [plan::dbu 30.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $shortest} {
    odb::dbRow_destroy $row
  }
}
