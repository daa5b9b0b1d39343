source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "database $::env(CHECK_ODB)"

set units {u_capture u_fifo u_seq u_ffe u_echo u_slicer u_pred u_tracker u_ahb u_regs u_dec top}
set repair_causes {fanout wire slew setup hold port}
set other_causes {clock_tree clock_built scan reset scan_enable}

# Name classes of buffers and inverters, matched on the last part of the instance name. Every buffer or inverter must
# match one of them, so that a new naming in the resizer stops the report instead of landing in a wrong column.
set name_classes {
  {^fanout[0-9]+$} fanout
  {^wire[0-9]+$} wire
  {^(load_slew|max_cap|macro_output_buffer|macro_input_buffer)[0-9]+$} slew
  {^(rebuffer|split|eco_drive_buffer)[0-9]+$} setup
  {^hold[0-9]+$} hold
  {^(input|output)[0-9]+$} port
  {^(clkbuf_.*|clkload[0-9]+|delaybuf_[0-9]+_)$} clock_tree
  {^(clk_trunk_[0-9]+|clk_pad_[0-9]+|clk_gate_buffer_[0-9]+|adc_fclk_(input|root|(rise|fall|leaf|branch)_[0-9]+))$} clock_built
  {^scan_(in|out)_buffer_[0-9]+$} scan
  {^reset_tree_\w+_[0-9]+_[0-9]+$} reset
  {^scan_enable_tree_\w+_[0-9]+_[0-9]+$} scan_enable
  {^_[0-9]+_$} logic
}

# Reset synchronizers and crossing flops are instantiated in the top level and count as top. Any other instance
# outside the unit list stops the report.
proc name_unit {name} {
  set parts [split $name /]
  if {[llength $parts] == 1} { return top }
  set first [lindex $parts 0]
  if {$first in $::units} { return $first }
  if {[regexp {^u_\w+_(sync|view)$} $first]} { return top }
  puts "ERROR instance $name is in no known unit"
  exit 1
}

# CELL KINDS
set unknown {}
set kinds {}
proc master_kind {master} {
  if {[dict exists $::kinds [$master getName]]} {
    return [dict get $::kinds [$master getName]]
  }
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna
  } elseif {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]} {
    set kind physical
  } else {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
      puts "ERROR no Liberty cell for [$master getName]"
      exit 1
    }
    set inputs 0
    set kind logic
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { set kind register }
      if {[get_property $pin direction] eq "input"} { incr inputs }
    }
    if {[string match sg13g2_*lgcp* [$master getName]]} {
      set kind gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } elseif {$inputs == 0} {
      set kind tie
    }
  }
  dict set ::kinds [$master getName] $kind
  return $kind
}

proc location_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc count {table key} {
  if {[dict exists $table $key]} { return [dict get $table $key] }
  return 0
}

set cause {}
set group_of {}
set area {}
foreach inst [$block getInsts] {
  set kind [master_kind [$inst getMaster]]
  if {$kind ne "buffer" || [regexp {^spare_} [$inst getName]]} continue
  set leaf [lindex [split [$inst getName] /] end]
  set class ""
  foreach {pattern name} $name_classes {
    if {[regexp $pattern $leaf]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict set cause [$inst getName] $class
}
if {[llength $unknown] > 0} {
  foreach name $unknown { puts "ERROR unknown buffer name class: $name" }
  puts "FAIL [llength $unknown] buffers or inverters with an unknown name class"
  exit 1
}

proc inserted {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::cause $name] && [dict get $::cause $name] ne "logic"}]
}

# NET TREES
# A tree is a net from a logic cell, macro or port together with every net behind the inserted buffers it drives.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  return [list none {}]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc tree_root {net} {
  while {1} {
    lassign [driver_of $net] type object
    if {$type ne "iterm" || ![inserted [$object getInst]]} { return $net }
    set input [buffer_input [$object getInst]]
    if {$input eq "NULL"} { return $net }
    set net $input
  }
}

# Loads of a tree as {unit macro port} triples, following inserted buffers.
proc tree_loads {net} {
  set name [$net getName]
  if {[dict exists $::loads $name]} { return [dict get $::loads $name] }
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[inserted $inst]} {
      set output [buffer_output $inst]
      if {$output ne "NULL"} { lappend result {*}[tree_loads $output] }
      continue
    }
    lappend result [list [name_unit [$inst getName]] [[$inst getMaster] isBlock] 0]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend result [list top 0 1] }
  }
  dict set ::loads $name $result
  return $result
}
set loads {}

proc root_unit {root} {
  lassign [driver_of $root] type object
  if {$type eq "iterm"} { return [name_unit [[$object getInst] getName]] }
  return top
}

# Macro and port contact of a tree, and the unit it belongs to: the one unit that all its cell loads share, else its
# driver's.
proc tree_info {root} {
  set name [$root getName]
  if {[dict exists $::trees $name]} { return [dict get $::trees $name] }
  lassign [driver_of $root] type object
  set macro [expr {$type eq "iterm" && [[[$object getInst] getMaster] isBlock]}]
  set port [expr {$type eq "bterm"}]
  set load_units {}
  set load_count 0
  foreach load [tree_loads $root] {
    lassign $load unit load_macro load_port
    if {$load_macro} { set macro 1 }
    if {$load_port} { set port 1 } else { dict set load_units $unit 1 }
    incr load_count
  }
  if {[dict size $load_units] == 1} {
    set unit [lindex [dict keys $load_units] 0]
  } else {
    set unit [root_unit $root]
  }
  set contact logic
  if {$macro} { set contact sram } elseif {$port} { set contact port }
  set info [list $unit $contact $load_count]
  dict set ::trees $name $info
  return $info
}
set trees {}

proc inst_unit {inst} {
  set unit [name_unit [$inst getName]]
  if {$unit eq "top" && [inserted $inst]} {
    set output [buffer_output $inst]
    if {$output ne "NULL"} { set unit [lindex [tree_info [tree_root $output]] 0] }
  }
  return $unit
}

# SPARE REGIONS
# A spare cluster counts in the unit that has the most cells within 60 um of the cluster's centre.
set spare_points {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(tie_)?([0-9]+)(_|$)} [$inst getName] -> tie cluster]} continue
  dict lappend spare_points $cluster [location_um $inst]
}
set bins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_} $name] || [master_kind [$inst getMaster]] in {physical macro}} continue
  set unit [name_unit $name]
  if {$unit eq "top"} continue
  lassign [location_um $inst] x y
  dict lappend bins "[expr {int($x / 60)}],[expr {int($y / 60)}]" [list $x $y $unit]
}
set spare_region {}
dict for {cluster points} $spare_points {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  dict set spare_centre $cluster [list $x $y]
  set votes {}
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {int($x / 60) + $i}],[expr {int($y / 60) + $j}]"
      if {![dict exists $bins $key]} continue
      foreach cell [dict get $bins $key] {
        lassign $cell cx cy unit
        if {hypot($cx - $x, $cy - $y) <= 60.0} { dict incr votes $unit }
      }
    }
  }
  set region top
  if {[dict size $votes]} { set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] }
  dict set spare_region $cluster $region
}

proc spare_unit {name} {
  regexp {^spare_(tie_)?([0-9]+)(_|$)} $name -> tie cluster
  return [dict get $::spare_region $cluster]
}

# BUFFERS BY UNIT AND CAUSE
set table {}
set contact_buffers {}
set cells {}
set spares {}
set physical 0
foreach inst [$block getInsts] {
  set kind [master_kind [$inst getMaster]]
  if {$kind eq "physical"} {
    incr physical
    continue
  }
  if {[regexp {^spare_} [$inst getName]]} {
    set unit [spare_unit [$inst getName]]
    set type tie
    regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> type
    set state free
    foreach iterm [$inst getITerms] {
      if {$type ne "tie" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set state used }
    }
    dict incr spares "$unit,$type,$state"
    dict incr spares "all,$type,$state"
    set kind spare
  } else {
    set unit [inst_unit $inst]
  }
  if {$kind eq "buffer"} {
    set class [dict get $cause [$inst getName]]
    dict incr table "$unit,$class"
    dict incr table "all,$class"
    if {$class in $repair_causes} {
      set kind repair
      set output [buffer_output $inst]
      if {$output ne "NULL"} {
        set contact [lindex [tree_info [tree_root $output]] 1]
        dict incr contact_buffers "$unit,$contact,$class"
        dict incr contact_buffers "all,$contact,$class"
      }
    } elseif {$class in $other_causes} {
      set kind clock
    } else {
      set kind logic
    }
  }
  dict incr cells "$unit,[expr {$kind eq "gate" ? "clock" : $kind}]"
  dict incr cells "all,[expr {$kind eq "gate" ? "clock" : $kind}]"

  # Power and area classes
  switch -- $kind {
    macro { set group sram }
    gate { set group clock }
    antenna { set group logic }
    repair { set group [expr {$class eq "hold" ? "hold" : "repair"}] }
    clock { set group [expr {$class in {clock_tree clock_built} ? "clock" : "trees"}] }
    default { set group $kind }
  }
  dict set group_of [$inst getName] [list $unit $group]
  set master [$inst getMaster]
  set microns [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  foreach key [list "$unit,$group" "all,$group" "$unit,total" "all,total"] {
    dict set area $key [expr {[count $area $key] + $microns}]
  }
}

puts "\nInserted buffers and inverters by unit and cause"
puts [format "%-10s %7s %5s %5s %6s %5s %5s %7s  %6s %6s %5s %5s %5s  %6s" unit fanout wire slew setup hold port repair \
  "clock" built scan reset se logic]
foreach unit [concat $units all] {
  set repair 0
  foreach class $repair_causes { incr repair [count $table "$unit,$class"] }
  puts [format "%-10s %7d %5d %5d %6d %5d %5d %7d  %6d %6d %5d %5d %5d  %6d" $unit \
    {*}[lmap class $repair_causes { count $table "$unit,$class" }] $repair \
    {*}[lmap class {clock_tree clock_built scan reset scan_enable logic} { count $table "$unit,$class" }]]
}
puts "fanout: repair_design trees on nets over the fanout limit; wire: long wires; slew: load slew and capacitance;\
  setup: rebuffer and split; hold: delay cells; port: input and output buffers; clock: tree builder; built: clock\
  trunk, legs, gate buffers and capture leaf of the flow scripts; scan: chain ends; reset: reset trees; se: scan\
  enable tree; logic: synthesis inverters"

# CELLS BY UNIT
puts "\nPlaced cells by unit (fill and tap cells excluded: $physical)"
set kinds_shown {logic register tie repair clock antenna spare}
puts [format "%-10s %7s %7s %6s %6s %6s %7s %6s %7s" unit logic flops tie repair clk/scn antenna spare total]
foreach unit [concat $units all] {
  set total 0
  foreach kind $kinds_shown { incr total [count $cells "$unit,$kind"] }
  puts [format "%-10s %7d %7d %6d %6d %6d %7d %6d %7d" $unit \
    {*}[lmap kind $kinds_shown { count $cells "$unit,$kind" }] $total]
}
puts "logic includes the synthesis inverters; clk/scn: clock tree, flow-built clock cells and scan chain ends; spare:\
  spare cells and their ties, by the region they stand in; macros: [count $cells all,macro]"

# SPARES BY REGION
set spare_types {nand2 nor2 inv a21oi xor2 xnor2 mux2 buf flop tie}
puts "\nSpare cells by region and type, free (and used)"
puts [format "%-10s %8s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %8s" region clusters {*}$spare_types total]
foreach unit [concat $units all] {
  set clusters [llength [lsearch -all [dict values $spare_region] $unit]]
  if {$unit eq "all"} { set clusters [dict size $spare_region] }
  set row {}
  set total 0
  foreach type $spare_types {
    set free [count $spares "$unit,$type,free"]
    set used [count $spares "$unit,$type,used"]
    lappend row [expr {$used ? "$free ($used)" : $free}]
    incr total [expr {$free + $used}]
  }
  if {$total} { puts [format "%-10s %8d %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %8d" $unit $clusters {*}$row $total] }
}

# AREA AND POWER BY UNIT
set groups {sram clock register repair hold trees tie logic spare}
puts "\nCell area by unit and class (um2)"
puts [format "%-10s %9s %8s %9s %8s %7s %7s %6s %9s %7s %9s" unit sram clock flops repair hold trees tie logic spare total]
foreach unit [concat $units all] {
  puts [format "%-10s %9.0f %8.0f %9.0f %8.0f %7.0f %7.0f %6.0f %9.0f %7.0f %9.0f" $unit \
    {*}[lmap group $groups { count $area "$unit,$group" }] [count $area "$unit,total"]]
}
puts "sram: macros; clock: tree builder, flow-built clock cells and clock gates; repair: fanout, wire, slew, setup and\
  port buffers; trees: reset and scan enable trees and scan chain ends; logic: logic cells, synthesis inverters and\
  antenna cells"

# The sign-off's instance power, where given, is summed by the same unit and class.
if {[info exists ::env(POWER_TSV)] && $::env(POWER_TSV) ne ""} {
  set file [open $::env(POWER_TSV)]
  set header [gets $file]
  if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
    puts "ERROR unexpected header in $::env(POWER_TSV): $header"
    exit 1
  }
  set power {}
  set rows 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    lassign $fields name cell - - - watts
    if {[llength $fields] != 6 || ![string is double -strict $watts]} {
      puts "ERROR unparsed line in $::env(POWER_TSV): $line"
      exit 1
    }
    set db_name [string map {[ \\[ ] \\]} $name]
    if {![dict exists $group_of $db_name]} {
      set inst [$block findInst $db_name]
      if {$inst eq "NULL" || [master_kind [$inst getMaster]] ne "physical"} {
        puts "ERROR instance $name of the power report is not a placed cell of this database"
        exit 1
      }
      lassign {top physical} unit group
    } else {
      lassign [dict get $group_of $db_name] unit group
    }
    foreach key [list "$unit,$group" "all,$group" "$unit,total" "all,total"] {
      dict set power $key [expr {[count $power $key] + $watts * 1e3}]
    }
    incr rows
  }
  close $file
  if {$rows == 0} {
    puts "ERROR no instance in $::env(POWER_TSV)"
    exit 1
  }
  puts "\nPower by unit and class (mW), [file tail $::env(POWER_TSV)] with $rows instances"
  puts [format "%-10s %7s %7s %7s %7s %6s %6s %6s %7s %6s %6s %7s" unit sram clock flops repair hold trees tie logic spare fill total]
  foreach unit [concat $units all] {
    puts [format "%-10s %7.2f %7.2f %7.2f %7.2f %6.2f %6.2f %6.2f %7.2f %6.3f %6.2f %7.2f" $unit \
      {*}[lmap group [concat $groups physical] { count $power "$unit,$group" }] [count $power "$unit,total"]]
  }
}

# WIRE LENGTH
# The router's own measure of each routed net, read back from its report file.
suppress_message GRT 239
suppress_message GRT 240
set wire_file [file tempfile wire_path]
close $wire_file
grt::create_wl_report_file $wire_path 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  grt::report_net_wire_length $net 0 1 0 $wire_path
}
set length {}
set wire_file [open $wire_path]
gets $wire_file
while {[gets $wire_file line] >= 0} {
  if {![regexp {^drt: (\S+) ([0-9.eE+-]+) ([0-9]+)\s*$} $line -> name microns pins]} {
    puts "ERROR unparsed wire length line: $line"
    exit 1
  }
  dict set length $name $microns
}
close $wire_file
file delete $wire_path

# Unused inputs have no wire. A net with loads and no wire means an unrouted database, which this report does not
# read.
set wire {}
set unloaded {}
set unrouted {}
set tree_length {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND} || [$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $length $name]} {
    if {[llength [$net getITerms]] == 0} { lappend unloaded $name } else { lappend unrouted $name }
    continue
  }
  set microns [dict get $length $name]
  lassign [driver_of $net] driver_type driver
  if {$driver_type eq "iterm"} { set unit [inst_unit [$driver getInst]] } else { set unit top }
  if {$type eq "CLOCK"} {
    dict set wire "$unit,clock" [expr {[count $wire "$unit,clock"] + $microns}]
    dict set wire "all,clock" [expr {[count $wire "all,clock"] + $microns}]
    continue
  }
  set root [tree_root $net]
  set contact [lindex [tree_info $root] 1]
  foreach key [list "$unit,signal" "all,signal" "$unit,$contact" "all,$contact"] {
    dict set wire $key [expr {[count $wire $key] + $microns}]
  }
  dict set tree_length [$root getName] [expr {[count $tree_length [$root getName]] + $microns}]
}
if {[llength $unrouted] > 0} {
  puts "ERROR [llength $unrouted] nets with loads have no routed wire, for example [lindex $unrouted 0]"
  puts "FAIL the database is not routed"
  exit 1
}
puts "\nRouted nets: [dict size $length]; inputs without loads and without wire: [llength $unloaded]\
  ([join $unloaded {, }])"

puts "\nSignal wire by driving unit (mm), split by what its tree reaches"
puts [format "%-10s %8s %8s %8s %8s  %8s" unit signal sram port logic clock]
foreach unit [concat $units all] {
  puts [format "%-10s %8.1f %8.1f %8.1f %8.1f  %8.1f" $unit \
    {*}[lmap key {signal sram port logic clock} { expr {[count $wire "$unit,$key"] / 1000.0} }]]
}
puts "sram: trees with a macro pin; port: trees with a port; logic: the rest"

foreach contact {sram port} {
  puts "\nRepair buffers in trees that reach [expr {$contact eq "sram" ? "an SRAM pin" : "a port"}]"
  puts [format "%-10s %7s %5s %5s %6s %5s %5s %7s" unit fanout wire slew setup hold port all]
  foreach unit [concat $units all] {
    set counts [lmap class $repair_causes { count $contact_buffers "$unit,$contact,$class" }]
    set sum [tcl::mathop::+ {*}$counts]
    if {$sum > 0} { puts [format "%-10s %7d %5d %5d %6d %5d %5d %7d" $unit {*}$counts $sum] }
  }
}

# LONGEST TREES
# A tree with few loads is long because of distance, not fanout.
set tree_buffers {}
dict for {name class} $cause {
  if {$class ni $repair_causes} continue
  set output [buffer_output [$block findInst $name]]
  if {$output ne "NULL"} { dict incr tree_buffers [[tree_root $output] getName] }
}
set sorted [lsort -stride 2 -index 1 -real -decreasing $tree_length]

proc print_tree {name microns} {
  set root [$::block findNet $name]
  lassign [tree_info $root] unit contact loads
  lassign [driver_of $root] driver_type driver
  if {$driver_type eq "iterm"} {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } elseif {$driver_type eq "bterm"} {
    set driver_name "port [$driver getName]"
  } else {
    set driver_name "(undriven)"
  }
  puts [format "%8.0f %5d %5d %-10s %-5s  %s" $microns $loads [count $::tree_buffers $name] $unit $contact $driver_name]
}

foreach {title limit} {"Longest signal trees" 0 "Longest signal trees with at most 8 loads" 8} {
  puts "\n$title (a net and every net behind its inserted buffers)"
  puts [format "%8s %5s %5s %-10s %-5s  %s" um loads bufs unit reach driver]
  set shown 0
  foreach {name microns} $sorted {
    if {$limit > 0 && [lindex [tree_info [$block findNet $name]] 2] > $limit} continue
    print_tree $name $microns
    if {[incr shown] == 25} break
  }
}
