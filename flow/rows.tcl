source [file join [file dirname [info script]] plan.tcl]

# The kit has no tap or end-cap cells, so rows are only cut around the macros.
cut_rows -halo_width_x $plan::halo -halo_width_y $plan::halo
