# Floorplan targets of the specification

# Reads CHECK_DB for the level CHECK_LEVEL (engine or encoder) and fails on the first broken target.
# Each target is printed with its figure as it is checked.
read_db $::env(CHECK_DB)
set level $::env(CHECK_LEVEL)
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
    if {$edge ne $wanted} {
      verdict 0 "pin $name is on the $edge edge, expected $wanted"
    }
  }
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
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} {
        set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
  return $highest
}

# Utilization: cells and macros over the core, as the specification counts it
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (%.0f of %.0f um2)" $utilization $cell_area $core_area]

if {$level eq "engine"} {
  verdict [expr {$utilization >= $::env(CHECK_UTIL_MIN) && $utilization <= $::env(CHECK_UTIL_MAX)}] \
    [format "engine utilization %.1f%% within %s to %s%%" $utilization $::env(CHECK_UTIL_MIN) $::env(CHECK_UTIL_MAX)]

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
    set crossing 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] <= 7 && [$shape xMax] > [$keepout xMin] && [$shape xMin] < [$keepout xMax] && [$shape yMax] > [$keepout yMin] && [$shape yMin] < [$keepout yMax]} {
          incr crossing
        }
      }
    }
    verdict [expr {$crossing == 0}] "no M1 to M7 wire in the keep-out ($crossing found)"
  }

  # Pins by interface
  check_pin_sides {cmd_* left pix_* left m_axi_* right * bottom}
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
