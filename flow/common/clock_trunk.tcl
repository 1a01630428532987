# Clock trunk of the hardened partitions

# The partitions' clock pins face the spine. The trunk climbs from the clock port in the centre
# channel to the middle of the spine, and splits there into a binary tree along that
# line with a strong repeater every 150 um, so that every column sees the same length. At each column
# it drives one buffer beside each of the column's partition pins. Its nets are routed with double
# spacing. The leaf balancing then brings the top's registers to the partitions' registers,
# whose insertion delay comes from their views.
proc rwe_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rwe_trunk_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Run along the trunk's line from x to target with a repeater every step; returns the net there
proc rwe_trunk_run {block repeater step trunk_y net x target} {
  while {abs($target - $x) > $step} {
    set x [expr {$target < $x ? $x - $step : $x + $step}]
    incr ::rwe_trunk_count
    set net [rwe_trunk_buffer $block $repeater "clktrunk_$::rwe_trunk_count" $x $trunk_y $net]
  }
  incr ::rwe_trunk_count
  return [rwe_trunk_buffer $block $repeater "clktrunk_$::rwe_trunk_count" $target $trunk_y $net]
}

# Feed the columns from net at x: one column gets its taps, more are split into two halves
proc rwe_trunk_branch {block repeater tap step middle_y trunk_y net x columns} {
  if {[llength $columns] == 1} {
    lassign [lindex $columns 0] column_x members
    set net [rwe_trunk_run $block $repeater $step $trunk_y $net $x $column_x]
    if {$trunk_y != $middle_y} {
      incr ::rwe_trunk_count
      set net [rwe_trunk_buffer $block $repeater "clktrunk_$::rwe_trunk_count" $column_x $middle_y $net]
    }
    foreach member $members {
      lassign $member iterm pin_x pin_y
      set tap_y [expr {$pin_y < $middle_y ? $pin_y + 3 * $::rwe_dbu : $pin_y - 3 * $::rwe_dbu}]
      set output [rwe_trunk_buffer $block $tap "clktap_$::rwe_tap_count" $pin_x $tap_y $net]
      $iterm connect $output
      incr ::rwe_tap_count
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set middle_x 0.0
    foreach column $part {
      set middle_x [expr {$middle_x + [lindex $column 0] / double([llength $part])}]
    }
    set branch [rwe_trunk_run $block $repeater $step $trunk_y $net $x $middle_x]
    rwe_trunk_branch $block $repeater $tap $step $middle_y $trunk_y $branch $middle_x $part
  }
}

proc rwe_build_trunk {pins} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::rwe_dbu $dbu
  set repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set tap [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set step [expr {150 * $dbu}]
  set die [$block getDieArea]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

  # Collect the partition pins by column. The trunk's line runs halfway between the south and the
  # north pins, so that both engines of a column are reached over equal wire.
  set columns [dict create]
  set south_y [$die yMin]
  set north_y [$die yMax]
  set clock_net ""
  foreach entry $pins {
    lassign $entry inst_name pin_name clock_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [rwe_pin_centre $iterm] x y
    dict lappend columns [expr {int(round($x / (20.0 * $dbu)))}] [list $iterm $x $y]
    if {$y < $middle_y} {
      set south_y [expr {max($south_y, $y)}]
    } else {
      set north_y [expr {min($north_y, $y)}]
    }
  }
  set trunk_y [expr {($south_y + $north_y) / 2}]
  set split_y $trunk_y

  # Run the trunk's line north of a keep-out that lies on it: a trunk through the keep-out was
  # routed round it and reached the column beside it 25 ps late. Each column's branch then drops to
  # the middle line, with one more repeater, so that both engines still see equal wire.
  set trunk_xmin [$die xMax]
  set trunk_xmax [$die xMin]
  dict for {key members} $columns {
    foreach member $members {
      set trunk_xmin [expr {min($trunk_xmin, [lindex $member 1])}]
      set trunk_xmax [expr {max($trunk_xmax, [lindex $member 1])}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] < $split_y + 2 * $dbu && [$box yMax] > $split_y - 2 * $dbu &&
        [$box xMin] < $trunk_xmax && [$box xMax] > $trunk_xmin} {
      set trunk_y [expr {max($trunk_y, [$box yMax] + 4 * $dbu)}]
    }
  }
  if {$trunk_y != $split_y} {
    puts "clock_trunk: line moved from y [expr {$split_y / double($dbu)}] to [expr {$trunk_y / double($dbu)}] um, clear of the keep-out"
  }

  # Climb from the clock port
  set port [$block findBTerm $clock_net]
  set source [$block findNet $clock_net]
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + 2 * $dbu}]
  set count 0
  set net [rwe_trunk_buffer $block $repeater "clktrunk_$count" $port_x $y $source]
  while {$trunk_y - $y > $step} {
    set y [expr {$y + $step}]
    incr count
    set net [rwe_trunk_buffer $block $repeater "clktrunk_$count" $port_x $y $net]
  }
  incr count
  set spine [rwe_trunk_buffer $block $repeater "clktrunk_$count" $port_x $trunk_y $net]

  # Split into halves, each half's branch runs to the middle of its columns, so every column sees
  # the same length of trunk; a tap buffer stands beside each partition pin
  set list {}
  dict for {key members} $columns {
    set column_x 0.0
    foreach member $members {
      set column_x [expr {$column_x + [lindex $member 1] / double([llength $members])}]
    }
    lappend list [list $column_x $members]
  }
  set ::rwe_trunk_count $count
  set ::rwe_tap_count 0
  set centre 0.0
  foreach column $list {
    set centre [expr {$centre + [lindex $column 0] / double([llength $list])}]
  }
  set spine [rwe_trunk_run $block $repeater $step $trunk_y $spine $port_x $centre]

  # Hang the top's own sinks on a buffer at the trunk's centre, so that its registers share the
  # climb with the partitions and lose less to the early and late derates. The buffer's net is the
  # root of the top's tree, and the branches to the partitions stay off it.
  set sinks {}
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clktrunk_0"} {
      lappend sinks $iterm
    }
  }
  set root [rwe_trunk_buffer $block $repeater clkspine $centre $trunk_y $spine]
  $root rename "${clock_net}_spine"
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  set moved [llength $sinks]
  rwe_trunk_branch $block $repeater $tap $step $split_y $trunk_y $spine $centre [lsort -real -index 0 $list]
  set count $::rwe_trunk_count
  set taps $::rwe_tap_count

  # Double spacing on the trunk's nets; double width would break M4.W.3, which bars a vertical M4
  # wire of an even multiple of the minimum width
  create_ndr -name rwe_trunk -spacing {M2:M7 *2}
  foreach net [$block getNets] {
    if {[regexp {^clk(trunk|tap)_[0-9]+_net$} [$net getName]]} {
      assign_ndr -ndr rwe_trunk -net [$net getName]
    }
  }
  puts "clock_trunk: [expr {$count + 1}] repeaters and $taps taps for [llength $pins] partition clock pins, $moved sinks on its centre"
}
