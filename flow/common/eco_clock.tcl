# Clock-net repair of a routed layout

proc eco_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first pin upstream of a net that is not a buffer output: a port, a clock gate or an inverter.
# Registers are moved only between leaves of one source, so that no register changes its gate.
proc eco_clock_source {net} {
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Registers of one clock by their clock pin, and leaves (nets with registers behind a buffer)
proc eco_clock_registers {clock} {
  set registers [dict create]
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set arrival [get_property $pin arrival_max_rise]
    if {$net eq "NULL" || $arrival in {"" INF -INF}} {
      continue
    }
    dict set registers [$inst getName] [list $iterm $net $arrival {*}[eco_pin_centre $iterm]]
  }
  return $registers
}

proc eco_clock_leaves {registers} {
  set leaves [dict create]
  dict for {name entry} $registers {
    lassign $entry iterm net arrival
    set key [$net getName]
    if {![dict exists $leaves $key]} {
      set driver [eco_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      dict set leaves $key [list $net {*}[eco_pin_centre $driver] [eco_clock_source $net] {}]
    }
    set entry [dict get $leaves $key]
    lset entry 4 [concat [lindex $entry 4] $arrival]
    dict set leaves $key $entry
  }
  return $leaves
}

proc eco_mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# The nearest leaf of the register's source within reach, other than its own, whose mean arrival
# lies within the window [low, high]
proc eco_nearest_leaf {leaves entry reach low high} {
  lassign $entry iterm net arrival x y
  set source [lindex [dict get $leaves [$net getName]] 3]
  set best ""
  set best_distance $reach
  dict for {key leaf} $leaves {
    lassign $leaf other lx ly other_source arrivals
    if {$other eq $net || $other_source ne $source} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    set mean [eco_mean $arrivals]
    if {$distance < $best_distance && $mean >= $low && $mean <= $high} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

proc eco_move_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_clock_nets $old $net
}

# A clock buffer beside the given pins, fed from their present net
proc eco_clock_buffer {block master iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [eco_pin_centre $iterm] px py
    set x [expr {$x + $px / [llength $iterms]}]
    set y [expr {$y + $py / [llength $iterms]}]
  }
  # A layout from an earlier round already holds clkeco_0 and on; the name must be free
  set name "clkeco_$::eco_clock_count"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    incr ::eco_clock_count
    set name "clkeco_$::eco_clock_count"
  }
  incr ::eco_clock_count
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set upstream [[lindex $iterms 0] getNet]
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::eco_clock_nets $upstream $net
  return $buffer
}

# Registers that a data input reaches or that reach an output, without the ports given as patterns
proc eco_port_registers {skip} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern [get_full_name $port]]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend outputs $port
    }
  }
  set names {}
  foreach cell [concat [get_fanout -flat -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -flat -to $outputs -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend names [$inst getName]
    }
  }
  return [lsort -unique $names]
}
