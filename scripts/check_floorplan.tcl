# Floorplan targets of the specification

read_db $::env(CHECK_DB)
set level $::env(CHECK_LEVEL)

# Engine utilization window in percent around the specification's 53%; CHECK_UTIL_MIN and
# CHECK_UTIL_MAX replace it
set util_min 51
if {[info exists ::env(CHECK_UTIL_MIN)]} {
  set util_min $::env(CHECK_UTIL_MIN)
}
set util_max 55
if {[info exists ::env(CHECK_UTIL_MAX)]} {
  set util_max $::env(CHECK_UTIL_MAX)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Edge of the die that a pin lies on
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list left [expr {$x - [$die xMin]}]] [list right [expr {[$die xMax] - $x}]] \
    [list bottom [expr {$y - [$die yMin]}]] [list top [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

proc check_pin_sides {rules} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      verdict 0 "pin $name is not placed"
      continue
    }
    set edge [pin_edge $bterm]
    set wanted ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    incr ::pins_checked
    if {$edge ne $wanted} {
      verdict 0 "pin $name is on the $edge edge, expected $wanted"
      incr ::pins_wrong
    }
  }
  verdict [expr {$::pins_checked > 0 && $::pins_wrong == 0}] "$::pins_checked signal pins, $::pins_wrong on the wrong edge"
}
set pins_checked 0
set pins_wrong 0

# Routing level of a wire, or of the lower metal of a via
proc shape_level {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getRoutingLevel]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    # A wire's shape names its block via by getVia, a strap's box by getBlockVia
    if {[catch {$shape getVia} via]} {
      set via [$shape getBlockVia]
    }
  }
  if {$via eq "NULL"} {
    error "via at [$shape xMin] [$shape yMin] has no definition"
  }
  return [[$via getBottomLayer] getRoutingLevel]
}

# Routing level and box of every wire and via of a net's routing
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend boxes [list [shape_level $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc overlaps {box area} {
  return [expr {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]}]
}

# Highest layer of any pin, wire or via of a signal net
proc highest_signal_layer {} {
  set highest 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $wire] {
      set highest [expr {max($highest, [lindex $box 0])}]
    }
  }
  return $highest
}

# Utilization: cells and macros over the core, as the specification counts it
# Fill and decap cells (class CORE SPACER) are left out, so that a routed and filled layout reads
# the same as a placed one.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (%.0f of %.0f um2)" $utilization $cell_area $core_area]

if {$level eq "engine"} {
  verdict [expr {$utilization >= $util_min && $utilization <= $util_max}] \
    [format "engine utilization %.1f%% within %s to %s%%" $utilization $util_min $util_max]

  # Macro orientations: each pin edge faces its logic channel
  set expected {fakeram_256x128 {MY} fakeram_256x64 {MY R0 MY R0} fakeregfile_64x64 {MY R0}}
  foreach {master orientations} $expected {
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master} {
        lappend found [list [lindex [$inst getLocation] 0] [$inst getOrient]]
      }
    }
    set found [lsort -integer -index 0 $found]
    set seen [lmap item $found {lindex $item 1}]
    verdict [expr {$seen eq $orientations}] "$master orientations west to east: $seen, expected $orientations"
  }
  foreach inst $macros {
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro [$inst getName] is fixed"
  }

  # Pins: every signal pin on the spine-facing (bottom) edge
  check_pin_sides {* bottom}
  set layer_limit 6
} else {
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($ratio - 1.6) <= 0.01}] [format "die aspect ratio %.3f, expected 1.6" $ratio]

  # Engines: two rows, north R0 and south MX, channels of at most 12 um
  set north {}
  set south {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      lappend north [list [$box xMin] [$box xMax]]
    } elseif {[$inst getOrient] eq "MX"} {
      lappend south [list [$box xMin] [$box xMax]]
    } else {
      verdict 0 "engine [$inst getName] has orientation [$inst getOrient]"
    }
  }
  verdict [expr {[llength $north] == [llength $south] && [llength $north] >= 3}] \
    "engine rows: [llength $north] north (R0), [llength $south] south (MX)"
  foreach row [list $north $south] {
    set row [lsort -integer -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      set gap [um [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]]
      verdict [expr {$gap <= 12.0 && $gap >= 0.0}] [format "channel %.2f um, at most 12" $gap]
    }
  }

  # Keep-out: a 40 x 40 um hard blockage on the spine at two thirds of the width, M1 to M7 obstructed
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box getDX]] - 40.0) < 0.01 && abs([um [$box getDY]] - 40.0) < 0.01 && ![$blockage isSoft]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    verdict 0 "keep-out placement blockage of 40 x 40 um"
  } else {
    set centre_x [um [expr {([$keepout xMin] + [$keepout xMax]) / 2}]]
    set centre_y [um [expr {([$keepout yMin] + [$keepout yMax]) / 2}]]
    verdict [expr {abs($centre_x - 2.0 * [um [$die dx]] / 3.0) < 1.0 && abs($centre_y - [um [$die dy]] / 2.0) < 1.0}] \
      [format "keep-out centred at %.1f %.1f" $centre_x $centre_y]
    set inside 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        incr inside
      }
    }
    verdict [expr {$inside == 0}] "no cell in the keep-out ($inside found)"
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] && [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort $layers]
    verdict [expr {$layers eq [lsort {M1 M2 M3 M4 M5 M6 M7}]}] "keep-out obstructs $layers"
    # Signal wires and vias, then supply straps and their vias; a via counts by its lower layer
    set wires 0
    set straps 0
    set vias 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        foreach box [wire_boxes $wire] {
          lassign $box level x_min y_min x_max y_max
          if {$level <= 7 && $x_max > [$keepout xMin] && $x_min < [$keepout xMax] && $y_max > [$keepout yMin] && $y_min < [$keepout yMax]} {
            incr wires
          }
        }
      }
      foreach special [$net getSWires] {
        foreach box [$special getWires] {
          if {[shape_level $box] <= 7 && [overlaps $box $keepout]} {
            incr straps
          }
        }
      }
    }
    verdict [expr {$wires == 0}] "no M1 to M7 signal wire or via in the keep-out ($wires found)"
    verdict [expr {$straps == 0}] "no M1 to M7 supply strap or via in the keep-out ($straps found)"
  }

  # Pins by interface, and clk in the south channel nearest the die centre
  check_pin_sides {cmd_* left pix_* left m_axi_* right * bottom}
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set west [$die xMin]
  set east [$die xMax]
  foreach entry $south {
    lassign $entry x_min x_max
    if {$x_max <= $centre} {
      set west [expr {max($west, $x_max)}]
    } elseif {$x_min >= $centre} {
      set east [expr {min($east, $x_min)}]
    } else {
      set west $east
    }
  }
  set clock_pin [$block findBTerm clk]
  if {$clock_pin eq "NULL" || [llength [$clock_pin getBPins]] == 0} {
    verdict 0 "clk pin is not placed"
  } else {
    set box [[lindex [$clock_pin getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    verdict [expr {$x >= $west && $x <= $east && $west < $east}] [format "clk pin at x %.2f in the centre channel, %.2f to %.2f" \
      [um $x] [um $west] [um $east]]
  }
  set layer_limit 7
}

# Routing layers
set highest [highest_signal_layer]
verdict [expr {$highest <= $layer_limit}] "highest signal layer M$highest, at most M$layer_limit"

if {$failures > 0} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: every target met"
