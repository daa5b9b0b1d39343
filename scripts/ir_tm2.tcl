proc fail {message} {
  puts "IR FAIL $message"
  exit 1
}

foreach name {IR_ODB IR_POWER IR_TECH_LEF IR_OUT IR_SUPPLY IR_LIMIT_PCT TM2_PITCH TM2_WIDTH TM2_VDD_OFFSET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {IR_ODB IR_POWER IR_TECH_LEF} {
  if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
file mkdir $::env(IR_OUT)

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set supply $::env(IR_SUPPLY)
set pitch $::env(TM2_PITCH)
set width $::env(TM2_WIDTH)

# RESISTANCE
# The flow's parasitics script leaves its fitted wire values in the database's layers (Metal1 at ten times the kit's
# sheet resistance, vias at a tenth), so the kit's values are set again from the technology LEF, as sign-off does.
set kit_ohms [dict create]
set file [open $::env(IR_TECH_LEF)]
set layer ""
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && $line eq "END $layer"} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;$} $line -> - ohms]} {
    dict set kit_ohms $layer $ohms
  }
}
close $file
set tech [ord::get_db_tech]
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![dict exists $kit_ohms $name]} { fail "no resistance for $name in $::env(IR_TECH_LEF)" }
  set tech_layer [$tech findLayer $name]
  if {$tech_layer eq "NULL"} { fail "no layer $name in $::env(IR_ODB)" }
  $tech_layer setResistance [dict get $kit_ohms $name]
}
puts "resistance: [join [lmap {name ohms} $kit_ohms {format %s=%s $name $ohms}] { }]"

# SUPPLY AND LOAD
# Each instance draws the power that sign-off's power check reported for it on the workload.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set file [open $::env(IR_POWER)]
set header [gets $file]
if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
  fail "unexpected header in $::env(IR_POWER): $header"
}
set loaded 0
set total_w 0.0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} { fail "unparsed line in $::env(IR_POWER): $line" }
  lassign $fields name cell - - - watts
  if {![string is double -strict $watts]} { fail "unparsed power in $::env(IR_POWER): $line" }
  # The database keeps brackets in instance names escaped.
  set db_name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $db_name] eq "NULL"} { fail "instance $name of the power report is not in $::env(IR_ODB)" }
  if {$watts <= 0} { continue }
  set_pdnsim_inst_power -inst $db_name -power $watts
  incr loaded
  set total_w [expr {$total_w + $watts}]
}
close $file
if {$loaded == 0} { fail "no instance power in $::env(IR_POWER)" }
puts [format "load: %d instances, %.2f mW" $loaded [expr {$total_w * 1e3}]]

# FEED POINTS
# Each crossing of a chip TopMetal2 strap with a TopMetal1 strap of the same net is one source, the size of the
# crossing. VSS straps lie half a pitch above the VDD straps.
proc feed_points {net first} {
  global block units pitch width
  set die [$block getDieArea]
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} { continue }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y0 [expr {[$box yMin] / double($units)}]
      set y1 [expr {[$box yMax] / double($units)}]
      for {set y $first} {$y < [$die yMax] / double($units)} {set y [expr {$y + $pitch}]} {
        if {$y - $width / 2.0 >= $y0 && $y + $width / 2.0 <= $y1} { lappend points [list $x $y] }
      }
    }
  }
  return $points
}

set results {}
foreach net {VDD VSS} {
  set first [expr {$::env(TM2_VDD_OFFSET) + ($net eq "VSS" ? $pitch / 2.0 : 0.0)}]
  set voltage [expr {$net eq "VDD" ? $supply : 0}]
  set points [feed_points $net $first]
  if {[llength $points] == 0} { fail "no TopMetal2 crossing on a TopMetal1 strap of $net" }
  set vsrc $::env(IR_OUT)/$net.vsrc
  set out [open $vsrc w]
  foreach point $points {
    lassign $point x y
    puts $out [format "%.3f,%.3f,%.3f,%s" $x $y $width $voltage]
  }
  close $out
  puts [format "%s: %d feed points" $net [llength $points]]

  foreach feed {pins tm2} {
    set voltages $::env(IR_OUT)/${net}_$feed.voltage.csv
    file delete $voltages
    set args [list -net $net -voltage_file $voltages]
    if {$feed eq "tm2"} { lappend args -vsrc $vsrc }
    if {[catch {analyze_power_grid {*}$args} message]} { fail "analyze_power_grid on $net ($feed): $message" }
    if {![file exists $voltages]} { fail "no voltage file for $net ($feed)" }

    set worst 0.0
    set count 0
    set in [open $voltages]
    gets $in
    while {[gets $in line] >= 0} {
      set value [lindex [split $line ,] end]
      if {![string is double -strict $value]} { fail "unparsed line in $voltages: $line" }
      set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
      if {$drop > $worst} { set worst $drop }
      incr count
    }
    close $in
    if {$count == 0} { fail "empty voltage file for $net ($feed)" }
    lappend results [list $net $feed $worst]
  }
}

# FIGURES
# The limit applies to the TopMetal2 feed. The figure over every pin is printed beside it for comparison.
puts [format "TopMetal2 straps: %.1f um wide, every %.1f um for each net, VDD from y = %.1f um" \
  $width $pitch $::env(TM2_VDD_OFFSET)]
set misses 0
foreach result $results {
  lassign $result net feed worst
  set percent [expr {100.0 * $worst / $supply}]
  set label [expr {$feed eq "pins" ? "every TopMetal1 pin" : "TopMetal2 crossings"}]
  puts [format "ir_drop %s %-20s %.2f mV %.3f%%" $net $label [expr {$worst * 1e3}] $percent]
  if {$feed eq "tm2" && $percent > $::env(IR_LIMIT_PCT)} {
    puts [format "IR FAIL %s drops %.3f%% from the TopMetal2 crossings, over %s%%" $net $percent $::env(IR_LIMIT_PCT)]
    incr misses
  }
}
if {$misses > 0} { exit 1 }
puts "IR PASS"
