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
# (the timer's clock pin of each register is kept in ::eco_register_pins by the database's name,
# for the steps that time registers; a lookup by the mapped name found no pin for the column
# registers in a probe on T12's layout)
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
    dict set ::eco_register_pins [$inst getName] $pin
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

# Column registers of a hardened block (the timer's name): the registers whose paths end at its
# inputs or start at its outputs, by database name (as the own clock check counts them)
proc eco_column_registers {inst_name clock_pin} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_full_name $pin] eq "$inst_name/$clock_pin"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  set found {}
  if {[llength $inputs] > 0} {
    foreach end [find_timing_paths -to $inputs -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
      set cell [get_cells -quiet -of_objects [get_property $end startpoint]]
      if {$cell ne ""} {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach end [find_timing_paths -through $outputs -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cell [get_cells -quiet -of_objects [get_property $end endpoint]]
      if {$cell ne ""} {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# The block's port registers' mean insertion behind its clock pin at a pin slew, from the block's
# own clock check (lines: clock count low high mean skew slew), by linear interpolation
proc eco_block_insertion {table clock slew} {
  set points {}
  foreach line $table {
    if {[lindex $line 0] eq $clock} {
      lappend points [list [lindex $line 6] [lindex $line 4]]
    }
  }
  set points [lsort -real -index 0 $points]
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low low_slew low_mean
    lassign $high high_slew high_mean
    if {$slew >= $low_slew && $slew <= $high_slew} {
      return [expr {$low_mean + ($slew - $low_slew) * ($high_mean - $low_mean) / ($high_slew - $low_slew)}]
    }
  }
  error "eco: clock-pin slew $slew outside the block's table"
}

# A clock buffer in front of a block's clock pin, at the pin's present driver
proc eco_block_clock_buffer {block master iterm} {
  set upstream [$iterm getNet]
  set driver [eco_driver $upstream]
  if {$driver eq ""} {
    error "eco: no driver on [$upstream getName]"
  }
  set name "clkeco_$::eco_clock_count"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    incr ::eco_clock_count
    set name "clkeco_$::eco_clock_count"
  }
  incr ::eco_clock_count
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_clock_nets $upstream $net
  return $buffer
}

# A buffer in front of a leaf driver, beside it: the leaf's registers all come later by its delay.
# Only the short net into the driver changes, so the leaf net keeps its wires (a register moved
# between leaves makes the global router reroute both leaf nets whole).
proc eco_leaf_delay {block master leaf} {
  set driver [eco_driver $leaf]
  if {$driver eq ""} {
    error "eco: no driver on [$leaf getName]"
  }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "eco: leaf driver [$inst getName] has no connected input A"
  }
  set upstream [$input getNet]
  set name "clkeco_$::eco_clock_count"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    incr ::eco_clock_count
    set name "clkeco_$::eco_clock_count"
  }
  incr ::eco_clock_count
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $input connect $net
  # Beside the driver in its own row: placed on the driver, the legaliser may put the buffer in the
  # next row, and the two short nets then cross each other over the driver's row (T12's first run
  # of the two-corner column step: seven of its ten router violations lay on two such pairs in the
  # column channel, with wires up to M5, and two widening reroutes left them unchanged)
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_clock_nets $upstream $net
  return $buffer
}

# A register whose leaf driver is out of reach and, with ECO_CLOCK_SLEW set, whose clock pin is
# slower than that (ps, the slowest of the loaded corners)
proc eco_far_register {leaves name entry reach} {
  lassign $entry iterm net arrival x y
  if {![dict exists $leaves [$net getName]]} {
    return 0
  }
  lassign [dict get $leaves [$net getName]] leaf lx ly
  if {abs($lx - $x) + abs($ly - $y) <= $reach} {
    return 0
  }
  if {![info exists ::env(ECO_CLOCK_SLEW)] || $::env(ECO_CLOCK_SLEW) eq ""} {
    return 1
  }
  set pin [expr {[dict exists $::eco_register_pins $name] ? [dict get $::eco_register_pins $name] : ""}]
  if {$pin eq ""} {
    error "eco: no timing pin for the clock pin of $name"
  }
  return [expr {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)}]
}

# A pin's clock insertion at each loaded corner, as the own clock check reads it: midway between
# the early and the late arrival of the clock's rising edge, derates removed by the caller. The
# pin properties give only the extremes over all corners, so the timer's paths at the pin are read
# by their tags (index, corner, edge and min or max, clock, clock edge). Returns a dict by corner.
proc eco_corner_insertion {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    error "eco: no timing vertex at [get_full_name $pin]"
  }
  set found [dict create]
  foreach min_max {min max} {
    set iter [$vertex path_iterator rise $min_max]
    while {[$iter has_next]} {
      set path [$iter next]
      if {![regexp {^\S+ (\S+) \^(min|max) (\S+) \^ } [$path tag] -> corner edge path_clock]} {
        continue
      }
      if {$path_clock ne $clock || $edge ne $min_max} {
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $corner $min_max]} {
        dict set found $corner $min_max $arrival
      } elseif {$min_max eq "min"} {
        dict set found $corner min [expr {min([dict get $found $corner min], $arrival)}]
      } else {
        dict set found $corner max [expr {max([dict get $found $corner max], $arrival)}]
      }
    }
    $iter finish
  }
  set insertion [dict create]
  foreach corner $::env(CORNERS) {
    if {![dict exists $found $corner min] || ![dict exists $found $corner max]} {
      error "eco: no $clock arrival at [get_full_name $pin] in corner $corner"
    }
    dict set insertion $corner [expr {([dict get $found $corner min] + [dict get $found $corner max]) / 2.0}]
  }
  return $insertion
}

# Clock buffers of the same threshold voltage as a given one, weakest first, that the flow may use
proc eco_clock_buffer_masters {master} {
  if {![regexp {^BUFx\d+f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> vt]} {
    error "eco: [$master getName] is not a BUFx*_ASAP7_75t_* buffer"
  }
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^BUFx(\\d+)f?_${vt}\$" [$other getName] -> drive]} {
        continue
      }
      if {[get_lib_cells -quiet */[$other getName]] eq ""} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$other getName]]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend masters [list $other $drive]
      }
    }
  }
  return [lmap entry [lsort -integer -index 1 $masters] {lindex $entry 0}]
}

# Take out a clock buffer that eco_block_clock_buffer or eco_leaf_delay put in: its input net
# drives its loads again, and its nets leave the list of edited clock nets
proc eco_clock_buffer_undo {block buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  set output_name [$output getName]
  set kept {}
  foreach net $::eco_clock_nets {
    if {[$net getName] ne $output_name} {
      lappend kept $net
    }
  }
  set ::eco_clock_nets $kept
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  est::estimate_parasitic_net [sta::find_net [$input getName]]
}

# Each block's column offset at each corner: the mean insertion of its column registers less the
# insertion at its clock pin and its own port registers' insertion behind the pin, read from the
# block's table for that corner at the pin's slew (the slowest corner's slew is the pin's largest,
# the fastest corner's its smallest). columns: block name -> instance, timer name, column clock
# pins; tables: corner -> lines of the block's clock check.
proc eco_column_offsets {columns tables clock names} {
  # The timer's paths at a pin are read as they stand: bring the arrivals up to date first (a probe
  # on T12's layout read the arrivals from before an edit without this)
  sta::find_timing
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  set result [dict create]
  foreach name $names {
    lassign [dict get $columns $name] inst sta_name members
    set pin [get_pins "$sta_name/$clock"]
    set pin_insertion [eco_corner_insertion $pin $clock]
    set sums [dict create]
    foreach member $members {
      dict for {corner value} [eco_corner_insertion $member $clock] {
        if {[dict exists $sums $corner]} {
          dict set sums $corner [expr {[dict get $sums $corner] + $value}]
        } else {
          dict set sums $corner $value
        }
      }
    }
    set offsets [dict create]
    foreach corner $::env(CORNERS) {
      set slew [get_property $pin [expr {$corner eq $fast ? "slew_min_rise" : "slew_max_rise"}]]
      set meets [expr {[dict get $pin_insertion $corner] + \
        [eco_block_insertion [dict get $tables $corner] $clock $slew]}]
      dict set offsets $corner [expr {[dict get $sums $corner] / [llength $members] - $meets}]
    }
    dict set result $name $offsets
  }
  return $result
}

# The worse corner's offset, the mean over corners, and the offsets as text
proc eco_column_mean {offsets} {
  set sum 0.0
  dict for {corner offset} $offsets {
    set sum [expr {$sum + $offset}]
  }
  return [expr {$sum / [dict size $offsets]}]
}
proc eco_column_score {offsets} {
  set score 0.0
  dict for {corner offset} $offsets {
    set score [expr {max($score, abs($offset))}]
  }
  return $score
}
proc eco_column_text {offsets} {
  set parts {}
  dict for {corner offset} $offsets {
    lappend parts [format "%s %+.1f" $corner $offset]
  }
  return [join $parts ", "]
}
