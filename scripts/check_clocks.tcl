# Clock insertion at port registers and clock-path slew

# One level, one mode and one corner a session. Times are in the constraints' unit, ps.
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# Largest offset between an engine and the top's column registers; CHECK_OFFSET_MAX replaces it
set offset_max 8.0
if {[info exists ::env(CHECK_OFFSET_MAX)]} {
  set offset_max $::env(CHECK_OFFSET_MAX)
}
set failures 0
puts "check_clocks: $level, mode $mode, corner $corner"

proc verdict {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean [expr {$high - $low}]]
}

# Load the layout and its parasitics
suppress_msg 1212
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# Read the mode's constraints with the tree built, then time the tree without derates, so that
# insertion delays are the tree's own at this corner
set ::clock_tree_built 1
# At the engine, hold back the constraints' driving cell on the clock port: the top drives that pin
# from a tap of its own, and the port registers' insertion is counted from the pin over a table of
# pin slews, which the top's session reads at its own slew. The drive is set again afterwards.
set ::held_clock_drives {}
if {$level eq "engine"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set kept {}
    set held {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in $clock_ports} {
        lappend held $port
      } else {
        lappend kept $port
      }
    }
    if {[llength $kept] > 0} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
    if {[llength $held] > 0} {
      lappend ::held_clock_drives [concat [lrange $args 0 end-1] [list $held]]
    }
  }
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# List macros, and the clock pin of every register
# The database escapes brackets in names, the timer does not: macros are keyed by the timer's name
# and keep the database's name for lookups.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]] [list [[$inst getMaster] getName] [$inst getName]]
  }
}
set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $macros $inst]} {
    dict set clock_pin $inst $pin
  }
}
puts "registers [dict size $clock_pin], macros [dict size $macros]"
if {[dict size $clock_pin] == 0} {
  verdict 0 "no register found in $::env(CHECK_DB)"
  exit 1
}

# Insertion delay of a pin: the arrival of the clock source's rising edge, midway between early and
# late. Behind an inverting tree (a falling-edge register of the TAP) that edge arrives as a fall,
# and the rise, half a period later, comes from the source's falling edge.
proc insertion {pin} {
  set times {}
  foreach name {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    set value [get_property $pin $name]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
    lappend times $value
  }
  lassign $times early_rise late_rise early_fall late_fall
  if {$late_rise > $late_fall} {
    return [expr {($early_fall + $late_fall) / 2.0}]
  }
  return [expr {($early_rise + $late_rise) / 2.0}]
}

# Registers of the paths that start or end at a group of pins
proc registers_from {pins} {
  set found {}
  set ends [find_timing_paths -from $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach end $ends {
    set inst [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    if {[dict exists $::clock_pin $inst]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

proc registers_to {pins} {
  set found {}
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000 \
    -unique_paths_to_endpoint]
  foreach end $ends {
    set start [get_property $end startpoint]
    if {[get_cells -quiet -of_objects $start] eq ""} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $::clock_pin $inst]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

proc registers_through {pins} {
  set found {}
  set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach end $ends {
    set inst [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    if {[dict exists $::clock_pin $inst]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# Insertion delays of registers, by clock; a register with no single clock or whose pin sees only
# one of the two edges is counted apart
proc insertion_by_clock {registers} {
  set by_clock {}
  set unclocked 0
  foreach inst $registers {
    set pin [dict get $::clock_pin $inst]
    set value [insertion $pin]
    set clocks [get_property $pin clocks]
    if {$value eq "" || [llength $clocks] != 1} {
      incr unclocked
      continue
    }
    dict lappend by_clock [get_name [lindex $clocks 0]] $value
  }
  return [list $by_clock $unclocked]
}

# Every register, by clock: the reference of the port budgets
lassign [insertion_by_clock [dict keys $clock_pin]] all_registers unclocked
if {$unclocked > 0} {
  puts "NOTE  $unclocked registers have no single clock or see only one clock edge in this mode, and stay out of the means"
}
dict for {clock values} $all_registers {
  lassign [stats $values] low high mean skew
  puts [format "all registers on %s: %d, insertion %.1f to %.1f, mean %.1f, skew %.1f" $clock [llength $values] $low $high $mean $skew]
}

# Registers on paths from or to ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set port_registers [lsort -unique [concat [registers_from $inputs] [registers_to [all_outputs]]]]

# Engine: the port registers' mean insertion from the clock pin at each pin slew, then the
# constraints' own drive again
set slew_table {}
if {$level eq "engine"} {
  foreach slew {0 25 50 100} {
    set_input_transition $slew [get_ports $clock_ports]
    lassign [insertion_by_clock $port_registers] by_clock
    dict for {clock values} $by_clock {
      lassign [stats $values] low high mean skew
      puts [format "port registers on %s at a clock-pin slew of %d: mean %.1f" $clock $slew $mean]
      lappend slew_table [format "%s %d %.2f %.2f %.2f %.2f %d" $clock [llength $values] $low $high $mean $skew $slew]
    }
  }
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  foreach drive $::held_clock_drives {
    set_driving_cell {*}$drive
  }
}
lassign [insertion_by_clock $port_registers] port_by_clock port_unclocked
verdict [expr {[llength $port_registers] > 0 && $port_unclocked == 0}] \
  "[llength $port_registers] registers on port paths, $port_unclocked without a single clock or with one clock edge only"
set figures {}
dict for {clock values} $port_by_clock {
  lassign [stats $values] low high mean skew
  puts [format "port registers on %s: %d, insertion %.1f to %.1f, mean %.1f, skew %.1f" \
    $clock [llength $values] $low $high $mean $skew]
  lappend figures [format "%s %d %.2f %.2f %.2f %.2f" $clock [llength $values] $low $high $mean $skew]
}

# The engine's figures of this mode and corner go to the top's check, through CHECK_FIGURES
if {$level eq "engine"} {
  set handle [open $::env(CHECK_FIGURES) w]
  puts $handle "# clock port-registers min max mean skew clock-pin-slew, engine $mode $corner, insertion from the clock pin"
  foreach line $slew_table {
    puts $handle $line
  }
  close $handle
}

# The top: each engine's column registers against the engine's port registers, whose figures
# CHECK_ENGINE_FIGURES holds
if {$level eq "encoder"} {
  set engine_table {}
  set handle [open $::env(CHECK_ENGINE_FIGURES)]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 7 || ![string is double -strict [lindex $line 4]] || ![string is double -strict [lindex $line 6]]} {
      verdict 0 "unreadable line in $::env(CHECK_ENGINE_FIGURES): $line"
      continue
    }
    if {[lindex $line 0] eq "clk"} {
      lappend engine_table [list [lindex $line 6] [lindex $line 4]]
    }
  }
  close $handle
  set engine_table [lsort -real -index 0 $engine_table]
  if {[llength $engine_table] < 2} {
    verdict 0 "fewer than two clk figures in $::env(CHECK_ENGINE_FIGURES)"
  }
  set engine_mean [expr {[llength $engine_table] < 2 ? "" : 0}]
  set engines 0
  dict for {name entry} $macros {
    lassign $entry master inst
    if {$master ne "engine" || $engine_mean eq ""} {
      continue
    }
    incr engines
    set clock_pin_name "$inst/clk"
    set pin_arrival [insertion [get_pins $clock_pin_name]]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $inst]] {
      if {[get_full_name $pin] eq $clock_pin_name} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    set column [lsort -unique [concat [registers_to $inputs] [registers_through $outputs]]]
    lassign [insertion_by_clock $column] column_by_clock column_unclocked
    if {$pin_arrival eq "" || ![dict exists $column_by_clock clk]} {
      verdict 0 "$inst: no clock arrival at its clk pin or no column register on clk"
      continue
    }
    lassign [stats [dict get $column_by_clock clk]] low high mean skew
    set pin_slew [get_property [get_pins $clock_pin_name] slew_max_rise]
    set engine_mean ""
    foreach low_entry [lrange $engine_table 0 end-1] high_entry [lrange $engine_table 1 end] {
      lassign $low_entry low_slew low_mean
      lassign $high_entry high_slew high_mean
      if {$pin_slew >= $low_slew && $pin_slew <= $high_slew} {
        set engine_mean [expr {$low_mean + ($pin_slew - $low_slew) * ($high_mean - $low_mean) / ($high_slew - $low_slew)}]
      }
    }
    if {$engine_mean eq ""} {
      verdict 0 [format "%s: clk pin slew %.1f outside the engine's table" $inst $pin_slew]
      continue
    }
    set meets [expr {$pin_arrival + $engine_mean}]
    set offset [expr {$mean - $meets}]
    verdict [expr {abs($offset) <= $offset_max && $column_unclocked == 0}] [format \
      "%s: %d column registers, insertion %.1f to %.1f, mean %.1f; clk pin %.1f (slew %.1f) + engine port registers %.1f = %.1f; offset %+.1f, at most %s" \
      $inst [llength [dict get $column_by_clock clk]] $low $high $mean $pin_arrival $pin_slew $engine_mean $meets $offset $offset_max]
  }
  verdict [expr {$engines > 0}] "$engines engines checked"
}

# Clock-path slew: the limit that the constraints set with set_max_transition -clock_path
set written [file join [file dirname $::env(CHECK_FIGURES)] "${level}_${mode}_${corner}_written.sdc"]
write_sdc $written
set limits {}
set handle [open $written]
foreach line [split [read $handle] "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {[regexp {^set_max_transition\s+-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]$} $line -> value names]} {
    foreach name $names {
      dict set limits $name $value
    }
  } else {
    verdict 0 "clock-path slew limit not understood: $line"
  }
}
close $handle

# Measure every pin of the clock network: buffers, gates, macro and register clock pins
set worst {}
set over 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
    if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
      incr over
      if {$over <= 10} {
        puts [format "      %s: %.1f on %s" [get_full_name $pin] $slew $name]
      }
    }
  }
}
dict for {name entry} $worst {
  lassign $entry slew pin
  if {[dict exists $limits $name]} {
    verdict [expr {$slew <= [dict get $limits $name]}] [format "clock-path slew on %s at most %.1f (%s), limit %s" \
      $name $slew $pin [dict get $limits $name]]
  } else {
    puts [format "N/A   clock-path slew on %s: the constraints set no set_max_transition -clock_path; worst %.1f (%s)" \
      $name $slew $pin]
  }
}
verdict [expr {[dict size $worst] > 0}] "[dict size $worst] clocks reach the clock network"
if {[dict size $limits] > 0} {
  verdict [expr {$over == 0}] "$over clock-network pins over their clock-path slew limit"
}

if {$failures > 0} {
  puts "check_clocks: $failures checks failed"
  exit 1
}
puts "check_clocks: every check passed"
