set corner $::env(CLOCK_CORNER)
set view_file $::env(LIBERTY_VIEW)

# Setup, hold and clock tree arcs come out of the same arrivals as flat timing and agree to the view's five decimals.
# A clock-to-output table is its driver's delay on a lumped load, where flat timing drives the port's RC net: on the
# final database of commit 08beff8 the two were up to 1.6 ps apart at slow and 1.3 ps at fast, which 3 ps covers.
set tolerance 0.003

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Counts and worst difference by class of arc
set classes {lanes "ADC lane setup and hold" inputs "other setup and hold" output "clock-to-output" tree "clock tree"}
proc finish {} {
  global corner failures classes compared worst view_only flat_only tolerance
  set counts {}
  foreach class [dict keys $classes] {
    lappend counts "[dict get $compared $class] [dict get $classes $class]"
    if {[dict get $compared $class]} {
      lassign [dict get $worst $class] diff label
      puts [format "liberty_compare %s: %s, %d arcs, worst %.2f ps at %s" $corner [dict get $classes $class] \
        [dict get $compared $class] [expr {$diff * 1000}] $label]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $compared]]
  set result [expr {$failures ? "FAIL" : "PASS"}]
  puts [format "liberty_compare %s: %s, %d arcs compared (%s) to %.1f ps, %d only in the view, %d only in flat timing, %d failures" \
    $corner $result $total [join $counts ", "] [expr {$tolerance * 1000}] $view_only $flat_only $failures]
  exit [expr {$failures > 0}]
}
set compared {lanes 0 inputs 0 output 0 tree 0}
set worst {lanes {0.0 none} inputs {0.0 none} output {0.0 none} tree {0.0 none}}
set view_only 0
set flat_only 0

foreach name {LIBERTY_VIEW CHECK_ODB CHECK_SDC CHECK_SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} { fail "missing $::env($name)" }
}
if {$failures} finish

# VIEW
# Only the groups and attributes that write_timing_model writes are read; any other line fails the check, since it
# could change what an arc means.
set attributes {
  library {comment delay_model simulation leakage_power_unit current_unit pulling_resistance_unit time_unit
           voltage_unit input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise
           output_threshold_pct_fall slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall
           slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall slew_derate_from_library nom_process
           nom_temperature nom_voltage capacitive_load_unit library_features}
  lu_table_template {variable_1 index_1}
  type {base_type data_type bit_width bit_from bit_to}
  cell {area is_macro_cell}
  bus {bus_type direction capacitance}
  pin {direction capacitance clock}
  timing {related_pin timing_type timing_sense}
  table {index_1 values}
}
set children {
  library {lu_table_template type cell}
  cell {pin bus}
  bus {pin}
  pin {timing}
  timing {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
}

proc numbers {text} {
  set found {}
  foreach item [split [string map {"\"" "" " " ""} $text] ,] {
    if {![string is double -strict $item]} { return "" }
    lappend found $item
  }
  return $found
}

set in [open $view_file]
set lines [split [read $in] \n]
close $in

# Open groups: kind, name, attributes
set stack {}
proc body_set {args} {
  global stack
  set body [lindex $stack end 2]
  dict set body {*}$args
  lset stack end 2 $body
}
set tables {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
set templates {}
set view_pins {}
set view_arcs {}
set line_number 0
foreach line $lines {
  incr line_number
  set text [string trim $line]
  if {$text eq ""} continue
  set group [lindex $stack end 0]
  set kind [expr {$group in $tables ? "table" : $group}]

  if {$text eq "\}"} {
    if {![llength $stack]} {
      fail "$view_file:$line_number: unmatched brace"
      continue
    }
    lassign [lindex $stack end] group name body
    set stack [lrange $stack 0 end-1]
    if {$group eq "lu_table_template" && [dict exists $body index_1]} {
      dict set templates $name [dict get $body index_1]
    } elseif {$group in $tables} {
      if {![dict exists $body values]} {
        fail "$view_file:$line_number: $group without values"
        continue
      }
      if {![dict exists $body index_1] && [llength [dict get $body values]] > 1} {
        if {![dict exists $templates $name]} {
          fail "$view_file:$line_number: $group on an unknown template $name"
          continue
        }
        dict set body index_1 [dict get $templates $name]
      }
      body_set tables $group $body
    } elseif {$group eq "timing"} {
      set pin [lindex $stack end 1]
      set related [expr {[dict exists $body related_pin] ? [dict get $body related_pin] : ""}]
      set type [expr {[dict exists $body timing_type] ? [dict get $body timing_type] : "combinational"}]
      if {[string match *_clock_tree_path $type]} {
        set related [expr {[dict exists $body timing_sense] ? [dict get $body timing_sense] : ""}]
      }
      if {![dict exists $body tables]} {
        fail "$view_file:$line_number: $pin $type arc without a table"
        continue
      }
      dict for {table values} [dict get $body tables] {
        if {$table in {rise_transition fall_transition}} continue
        set rf [expr {$table in {cell_rise rise_constraint} ? "rise" : "fall"}]
        set key [list $pin $type $related $rf]
        if {[dict exists $view_arcs $key]} { fail "[join $key]: twice in the view" }
        dict set view_arcs $key $values
      }
    }
    continue
  }

  if {[regexp {^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$} $text -> child name]} {
    if {![llength $stack] && $child ne "library" ||
        [llength $stack] && (![dict exists $children $kind] || $child ni [dict get $children $kind])} {
      fail "$view_file:$line_number: unexpected group: $text"
    }
    if {$child eq "pin"} { dict set view_pins $name {} }
    lappend stack [list $child $name {}]
    continue
  }

  if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $text -> attribute value] ||
      [regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> attribute value]} {
    if {![llength $stack] || ![dict exists $attributes $kind] || $attribute ni [dict get $attributes $kind]} {
      fail "$view_file:$line_number: unparsed line: $text"
      continue
    }
    if {$attribute in {index_1 values}} {
      set value [numbers $value]
      if {$value eq ""} {
        fail "$view_file:$line_number: unparsed numbers: $text"
        continue
      }
    }
    if {$kind eq "pin"} { dict set view_pins [lindex $stack end 1] $attribute $value }
    if {$attribute eq "time_unit" && $value ne "1ns"} { fail "time unit $value, not 1ns" }
    if {$attribute eq "capacitive_load_unit" && [string map {" " ""} $value] ne "1,pF"} {
      fail "capacitance unit $value, not 1 pF"
    }
    body_set $attribute $value
    continue
  }
  fail "$view_file:$line_number: unparsed line: $text"
}
if {[llength $stack]} { fail "$view_file: [llength $stack] groups left open" }
if {![dict size $view_arcs]} { fail "$view_file: no timing arcs" }
puts [format "liberty_compare %s: %d pins and %d arcs in %s" $corner [dict size $view_pins] [dict size $view_arcs] \
  [file tail $view_file]]
if {$failures} finish

# FLAT TIMING
# The flat session is set up as the view's own: the functional constraints without driving cells and with no source
# latency. write_timing_model sets the port delays, port loads and derates aside while it measures, so the derates
# are removed here too; the port delays drop out since every data delay is taken from the port, and the port loads
# stay for the clock-to-output tables to be read at.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set sdc_in [open $::env(CHECK_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set flat_sdc [file tempfile sdc_name liberty_compare.sdc]
foreach line [split $sdc_text \n] {
  if {![string match "set_driving_cell *" $line]} { puts $flat_sdc $line }
}
close $flat_sdc
read_sdc $sdc_name
file delete $sdc_name
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# Pessimism removal is left out, since the view's arcs hold none; with it, the worst slack to an endpoint need not be
# its longest path.
set sta_crpr_enabled 0

# Flat arcs keep the largest value, and the smallest for an earliest clock tree path.
set flat_arcs {}
proc flat_arc {key value side} {
  global flat_arcs
  if {[dict exists $flat_arcs $key]} {
    set value [tcl::mathfunc::$side $value [dict get $flat_arcs $key]]
  }
  dict set flat_arcs $key $value
}

# Clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
proc clock_port {clock} {
  dict for {port name} $::clock_ports {
    if {$name eq $clock} { return $port }
  }
  return $clock
}

# CLOCK TREE
# Network latency of each clock edge to the register and macro clock pins
worst_slack -max
worst_slack -min
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach end_rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $end_rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
        set clock_rf [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_rf]) * 1e9}]
        set sense [expr {$clock_rf eq $end_rf ? "positive_unate" : "negative_unate"}]
        flat_arc [list [clock_port $clock] ${side}_clock_tree_path $sense $end_rf] $latency $side
      }
      $paths finish
    }
  }
}

# INPUTS
# Setup is the data delay from the port less the clock latency to the capture pin plus the library setup, hold the
# clock latency less the data delay plus the library hold, each the largest over the capture pins of a clock edge.
set flat_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  dict set flat_ports $name input
  if {[dict exists $clock_ports $name]} continue
  foreach data_rf {rise fall} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach end [find_timing_paths -${data_rf}_from $port -path_delay $side -group_path_count 100000 \
                     -endpoint_path_count 4] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || [$end is_output_delay]} continue
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set value [expr {($side eq "max" ? $data - $latency + $margin : $latency - $data + $margin) * 1e9}]
        set clock [get_name [$edge clock]]
        set type ${check}_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        flat_arc [list $name $type [clock_port $clock] $data_rf] $value max
      }
    }
  }
}

# OUTPUTS
# The latest arrival at the port from each clock edge, against the view's table at the port's load in the constraints
# plus the view's own pin capacitance, the net capacitance a reader of the view puts on the driver. The view holds the
# latest arrival only, so the earliest must not come out later than the view's delay.
set loads {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict set flat_ports $name output
  dict set loads $name [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
  foreach clock [all_clocks] {
    foreach clock_rf {rise fall} {
      set type [expr {$clock_rf eq "rise" ? "rising_edge" : "falling_edge"}]
      foreach out_rf {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -${clock_rf}_from $clock -${out_rf}_to $port -path_delay $side \
                         -group_path_count 1 -endpoint_path_count 1 -unconstrained] {
            set value [expr {([[$end path] arrival] - [$clock time $clock_rf]) * 1e9}]
            dict set flat_arcs [list $name $type [clock_port [get_name $clock]] $out_rf] $side $value
          }
        }
      }
    }
  }
}

# Table lookup along the load axis, extrapolated past its ends
proc table_at {index values load} {
  if {[llength $values] == 1} { return [lindex $values 0] }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# PORTS
set tree_in_view [llength [dict filter $view_arcs script {key value} { string match *_clock_tree_path [lindex $key 1] }]]
if {!$tree_in_view} {
  set insertion [dict filter $flat_arcs script {key value} { string match "clk_core *_clock_tree_path *" $key }]
  puts "liberty_compare $corner: the view has no clock tree path arcs; clk_core insertion in flat timing:"
  dict for {key value} $insertion { puts [format "  %-12s %-20s %-15s %-5s flat %9.5f" {*}$key $value] }
  set flat_arcs [dict filter $flat_arcs script {key value} { expr {![string match *_clock_tree_path [lindex $key 1]]} }]
}
set supplies {}
dict for {pin attributes} $view_pins {
  if {[dict exists $flat_ports $pin]} continue
  if {[dict keys [dict filter $view_arcs script {key value} { expr {[lindex $key 0] eq $pin} }]] eq ""} {
    lappend supplies $pin
  } else {
    fail "$pin has arcs in the view and is no port of the database"
  }
}
if {[llength $supplies]} {
  set db_supplies {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend db_supplies [$net getName] }
  }
  foreach pin $supplies {
    if {$pin in $db_supplies} {
      puts "  $pin: supply pin, no arc"
    } else {
      fail "$pin is in the view and is no port of the database"
    }
  }
}
dict for {port direction} $flat_ports {
  if {![dict exists $view_pins $port]} { fail "$port is a port of the database and not in the view" }
  if {[dict keys [dict filter $view_arcs script {key value} { expr {[lindex $key 0] eq $port} }]] eq "" &&
      [dict keys [dict filter $flat_arcs script {key value} { expr {[lindex $key 0] eq $port} }]] eq ""} {
    puts "  $port: no arc in the view or in flat timing"
  }
}

# Every lane has setup and hold on both edges of adc_fclk, for its rising and its falling capture flops.
foreach port [get_ports {adc_data[*] adc_ovr}] {
  set lane [get_full_name $port]
  foreach type {setup_rising setup_falling hold_rising hold_falling} {
    foreach data_rf {rise fall} {
      if {![dict exists $flat_arcs [list $lane $type adc_fclk $data_rf]]} {
        fail "$lane has no $type $data_rf arc on adc_fclk in flat timing"
      }
    }
  }
}

# ARCS
puts [format "  %-12s %-20s %-15s %-5s %9s %9s %8s" pin arc related edge "view ns" "flat ns" "diff ps"]
set keys [lsort -unique [concat [dict keys $view_arcs] [dict keys $flat_arcs]]]
foreach key [lsort -dictionary -index 0 [lsort -index 1 $keys]] {
  set label [join $key " "]
  if {![dict exists $flat_arcs $key]} {
    incr view_only
    puts [format "  %-12s %-20s %-15s %-5s %9s %9s %8s  FAIL" {*}$key view - -]
    fail "$label: in the view, no such arc in flat timing"
    continue
  }
  set flat [dict get $flat_arcs $key]
  if {![dict exists $view_arcs $key]} {
    incr flat_only
    puts [format "  %-12s %-20s %-15s %-5s %9s %9s %8s  FAIL" {*}$key - flat -]
    fail "$label: in flat timing, no such arc in the view"
    continue
  }
  set table [dict get $view_arcs $key]
  set type [lindex $key 1]
  set earliest ""
  if {$type in {rising_edge falling_edge}} {
    set pin [lindex $key 0]
    if {![dict exists $flat max]} {
      incr view_only
      fail "$label: no latest arrival in flat timing"
      continue
    }
    if {![dict exists $view_pins $pin capacitance]} {
      fail "$label: no capacitance on $pin in the view"
      continue
    }
    set load [expr {[dict get $loads $pin] + [dict get $view_pins $pin capacitance]}]
    set view [table_at [dict get $table index_1] [dict get $table values] $load]
    if {[dict exists $flat min]} { set earliest [dict get $flat min] }
    set flat [dict get $flat max]
  } else {
    if {[llength [dict get $table values]] != 1} {
      fail "$label: a table where a single value was expected"
      continue
    }
    set view [lindex [dict get $table values] 0]
  }
  if {[string match *_clock_tree_path $type]} {
    set class tree
  } elseif {$type in {rising_edge falling_edge}} {
    set class output
  } elseif {[regexp {^(adc_data\[\d+\]|adc_ovr)$} [lindex $key 0]]} {
    set class lanes
  } else {
    set class inputs
  }
  dict incr compared $class
  set diff [expr {$view - $flat}]
  set result ""
  if {abs($diff) > $tolerance} {
    set result "  FAIL"
    fail [format "%s: view %.5f ns, flat %.5f ns, %.2f ps apart, over %.1f ps" $label $view $flat \
      [expr {$diff * 1000}] [expr {$tolerance * 1000}]]
  }
  if {$earliest ne "" && $earliest > $view + $tolerance} {
    set result "  FAIL"
    fail [format "%s: earliest arrival %.5f ns is later than the view's %.5f ns" $label $earliest $view]
  }
  if {abs($diff) > abs([lindex [dict get $worst $class] 0])} { dict set worst $class [list $diff $label] }
  set extra [expr {$earliest eq "" ? "" : [format "  earliest %.5f" $earliest]}]
  puts [format "  %-12s %-20s %-15s %-5s %9.5f %9.5f %8.2f%s%s" {*}$key $view $flat [expr {$diff * 1000}] $extra $result]
}

# clk_core insertion
if {$tree_in_view} {
  foreach source {view flat} {
    set early {}
    set late {}
    dict for {key value} [set ${source}_arcs] {
      if {$source eq "view"} { set value [dict get $value values] }
      switch -glob $key {
        "clk_core min_clock_tree_path *" { lappend early $value }
        "clk_core max_clock_tree_path *" { lappend late $value }
      }
    }
    dict set insertion $source [expr {[llength $early] && [llength $late] ? [format "%.5f to %.5f ns" \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]] : "none"}]
  }
  puts "liberty_compare $corner: clk_core insertion [dict get $insertion view] in the view,\
    [dict get $insertion flat] in flat timing"
}

finish
