# Parasitics against the layout

# Every routed signal net must have its D_NET and every D_NET a routed net, and the design names
# must agree, or the stage stops.
proc eco_check_spef {block file} {
  set handle [open $file]
  set design ""
  set names [dict create]
  set described {}
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> reference]} {
      if {[dict exists $names $reference]} {
        set reference [dict get $names $reference]
      }
      lappend described [string map {\\ {}} $reference]
    } else {
      regexp {^\*DESIGN "(.*)"} $line -> design
    }
  }
  close $handle
  if {$design ne [$block getName]} {
    error "eco: $file describes design '$design', not [$block getName]"
  }
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend routed [string map {\\ {}} [$net getName]]
    }
  }
  set described [lsort -unique $described]
  set routed [lsort -unique $routed]
  set missing {}
  foreach name $routed {
    if {[lsearch -sorted -exact $described $name] < 0} {
      lappend missing $name
    }
  }
  set unknown {}
  foreach name $described {
    if {[lsearch -sorted -exact $routed $name] < 0} {
      lappend unknown $name
    }
  }
  puts "eco: $file has [llength $described] nets, the layout [llength $routed] routed nets;\
    [llength $missing] without parasitics, [llength $unknown] unknown"
  if {[llength $missing] > 0 || [llength $unknown] > 0} {
    error "eco: $file does not match the layout (without parasitics: [lrange $missing 0 9];\
      unknown: [lrange $unknown 0 9])"
  }
}

# Time the layout again after edits in the database
# The resizer refuses to start while nets edited in the database wait for an estimate (EST-0104),
# so every net is estimated again, the routed parasitics are read back, and the nets given, whose
# pins no longer match the SPEF, get their estimate once more.
proc eco_refresh {spef nets} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  foreach net [lsort -unique $nets] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  sta::worst_slack_cmd max
}

# The next stronger cell of the same family and threshold voltage, or "" at the strongest
proc eco_stronger {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> family drive flag vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} [$other getName] -> other_family other_drive other_flag other_vt]} {
        continue
      }
      if {$other_family ne $family || $other_flag ne $flag || $other_vt ne $vt || $other_drive <= $drive} {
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
      if {$barred} {
        continue
      }
      if {$best eq "" || $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}
