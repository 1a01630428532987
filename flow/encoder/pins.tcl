# Encoder pin placement

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Spine between the engine rows
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set spine_low [expr {$height / 2.0 - 45.0}]
set spine_high [expr {$height / 2.0 + 45.0}]

# Frame reader on the west edge and AXI4 on the east edge, both at the spine
set_io_pin_constraint -region left:$spine_low-$spine_high -pin_names [ports_matching {cmd_* pix_*}]
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [ports_matching {m_axi_*}]

# South edge: the clock and the TAP enter through the centre channel of the south row. Each chain's
# scan_in and scan_out enter through the channel beside the column that the chain passes, so that
# the run from its south engine's scan_out pin to its port stays in that column (with every scan
# port in the east channel, column 0's chains crossed the die: scan_out[2] -109.9 ps in shift, run
# T11). scan_en and scan_mode feed trees across the die and stay in the east channel. The channels
# follow the column plan of the macro placement, since the engines are not placed yet at the
# floorplan; the scan stitching sources this file again later.
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set master [[ord::get_db] findMaster engine]
set engine_sites [expr {round([$master getWidth] / double($dbu) / $site_width)}]
set channel_sites [expr {int(floor(12.0 / $site_width))}]
set engines 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "engine"} {
    incr engines
  }
}
set columns [expr {$engines / 2}]
set row_sites [expr {$columns * $engine_sites + ($columns - 1) * $channel_sites}]
set margin_sites [expr {(round($width / $site_width) - $row_sites) / 2}]
proc channel_region {column} {
  upvar margin_sites margin_sites engine_sites engine_sites channel_sites channel_sites site_width site_width
  set right [expr {($margin_sites + $column * ($engine_sites + $channel_sites)) * $site_width}]
  set left [expr {$right - $channel_sites * $site_width}]
  return "[expr {$left + 1.0}]-[expr {$right - 1.0}]"
}
set centre_channel [expr {$columns / 2}]
set east_channel [expr {$columns - 1}]
set centre [channel_region $centre_channel]
set east [channel_region $east_channel]

# The engine that a chain's port meets through gates and buffers, by the number in its instance
# name: scan_out is driven from the south engine once the chains are stitched, and before that
# scan_in reaches the north engine through the scan_en gate of the netlist (scan_out is tied low)
proc scan_port_engine {bterm} {
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set nets [list [$bterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "engine"} {
          if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> number]} {
            error "pins: no engine number in [$inst getName]"
          }
          return $number
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          continue
        }
        foreach other [$inst getITerms] {
          if {($output ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# A chain's channel is the one beside its column that is not the centre channel, else the east one
set chain_ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set engine [scan_port_engine $bterm]
  if {$engine eq ""} {
    set engine [scan_port_engine [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]]
  }
  if {$engine eq ""} {
    error "pins: neither scan_in\[$chain\] nor scan_out\[$chain\] meets an engine"
  }
  set column [expr {$engine % $columns}]
  set channel $east_channel
  foreach candidate [list $column [expr {$column + 1}]] {
    if {$candidate >= 1 && $candidate <= $columns - 1 && $candidate != $centre_channel} {
      set channel $candidate
      break
    }
  }
  dict lappend chain_ports $channel "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:$centre -pin_names [ports_matching {clk tck trst_n tms tdi tdo}]
set_io_pin_constraint -region bottom:$east -pin_names [ports_matching {scan_en scan_mode}]
dict for {channel names} $chain_ports {
  set region [channel_region $channel]
  set_io_pin_constraint -region bottom:$region -pin_names $names
  puts "pins: [expr {[llength $names] / 2}] chains' scan ports at x $region um"
}
set_io_pin_constraint -region bottom:* -pin_names [ports_matching {apb_* rst_n}]
puts "pins: clk and TAP at x $centre um, scan_en and scan_mode at x $east um"
