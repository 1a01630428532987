# Pin access of kept wires

# Pin shapes of one instance terminal on one layer, as placed
proc eco_pin_shapes {inst mterm layer} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch $orient {
        R0 {}
        MX {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        MY {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {
          error "eco: no pin shapes for [$inst getName] in orientation $orient"
        }
      }
      lappend shapes [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
    }
  }
  return $shapes
}

# Kept wires cut at a pin of their own net
# Returns the number of truncated wire ends read and one entry a cut: net, pin, layer, x and y.
# A router run on a routed layout gives each worker the pins of a net with wires that lie under a
# truncated wire end inside its box or on its edge, and then only those pins' access points inside
# the box. The router writes a truncated end where a wire stops on its pin, and also where it cut a
# wire on one of its own worker lines, so that the wire goes on along the same layer. Such a cut can
# lie on a pin away from all its access points, and the worker on the far side of the cut then
# stops with DRT-1231 (T12: the scan-enable net's M2 wire cut at x = 486.780 um, a first-iteration
# worker line, on the SE pin of u_apb_regs.status_copy[83]).
proc eco_pin_cuts {block} {
  set decoder [odb::dbWireDecoder]
  set cuts {}
  set truncated 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }

    # Read the wire's segments and truncated ends
    set segments {}
    set ends {}
    set layer NULL
    set last {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode <= $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } else {
          lassign [$decoder getPoint_ext] px py extension
          set point [list $px $py]
          if {$extension == 0} {
            lappend ends [list $layer $point]
          }
        }
        if {[llength $last] == 2 && $last ne $point} {
          lappend segments [list $layer {*}$last {*}$point]
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
    }
    incr truncated [llength $ends]

    foreach entry $ends {
      lassign $entry layer point
      lassign $point x y

      # Keep only cuts, where the wire goes on past the end on the same layer
      set through 0
      foreach segment $segments {
        lassign $segment segment_layer x0 y0 x1 y1
        if {$segment_layer eq $layer && min($x0, $x1) <= $x && $x <= max($x0, $x1)
            && min($y0, $y1) <= $y && $y <= max($y0, $y1)} {
          incr through
        }
      }
      if {$through < 2} {
        continue
      }

      # Keep cuts on a pin of the net
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
                && [$box yMin] <= $y && $y <= [$box yMax]} {
              lappend cuts [list $net PIN/[$bterm getName] [$layer getName] $x $y]
              break
            }
          }
        }
      }
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set inst [$iterm getInst]
        foreach shape [eco_pin_shapes $inst [$iterm getMTerm] $layer] {
          lassign $shape x0 y0 x1 y1
          if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
            lappend cuts [list $net [$inst getName]/[[$iterm getMTerm] getName] [$layer getName] $x $y]
            break
          }
        }
      }
    }
  }
  return [list $truncated $cuts]
}
