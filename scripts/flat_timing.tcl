# Flat timing of the encoder

# Session settings from scripts/flat_timing.sh
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_ENGINE_NETLIST FLAT_TOP_NETLIST FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set; run this script through scripts/flat_timing.sh"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
set max_unannotated [expr {[info exists ::env(FLAT_MAX_UNANNOTATED)] ? $::env(FLAT_MAX_UNANNOTATED) : 0}]
set path_count 5
set scan_count 1000

# Report progress with the time taken so far
set started [clock seconds]
proc progress {text} {
  puts "flat: [expr {[clock seconds] - $::started}] s: $text"
}
progress "mode $mode, corner $corner"

# Check the inputs
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)]
if {!$no_spef} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_ENGINE_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Read the libraries
# The kit's timing groups on output pins are harmless and would fill the log.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
progress "read [llength $::env(FLAT_LIBS)] Liberty files"

# Read and link both levels
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design encoder
progress "linked encoder, [sta::network_leaf_instance_count] leaf cells"

# Find the engine copies
set engines {}
foreach cell [get_cells -quiet -filter "ref_name == engine" *] {
  lappend engines [get_full_name $cell]
}
set engines [lsort $engines]
if {[llength $engines] == 0} {
  error "the top netlist holds no engine instance"
}
progress "[llength $engines] engines: [join $engines {, }]"

# Read one SPEF file, into one instance or at the top
# Sign-off writes a SPEF whose divider is | when names in the flat layout hold a slash. The reader
# takes the divider from the session, so set it from the file and put it back afterwards.
proc read_parasitics {file {instance ""}} {
  set divider /
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match "*D_NET*" $line]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  if {$instance eq ""} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
  sta::set_path_divider /
}

# Read the parasitics of every level
# Each engine copy gets the engine's own SPEF under its instance path.
proc read_all_parasitics {engines} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach engine $engines {
    read_parasitics $::env(FLAT_ENGINE_SPEF) $engine
  }
}
if {$no_spef} {
  puts "flat: WARNING: FLAT_NO_SPEF=1, no parasitics are read; this session only tests the script"
} else {
  read_all_parasitics $engines
  progress "read the top's SPEF and the engine's SPEF at [llength $engines] instances"
}

# Apply the mode's constraints
# The SDC measures port budgets against the propagated clock arrival, as sign-off does once the tree
# is built. Its at_mean_arrival then averages over every register of the flat design, engines included.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
progress "constraints $::env(FLAT_SDC) applied"

# Read the parasitics again
# Arrival queries inside the SDC leave reduced net models behind that a later load or driver setting
# does not reach. Read every file again, because reading the top's alone leaves the nets that cross
# into an engine with only their top part.
if {!$no_spef} {
  read_all_parasitics $engines
  progress "parasitics read again after the constraints"
}

# Count unannotated drivers
set annotation [file rootname $report].annotation
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation r]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "report_parasitic_annotation gave no driver counts; see $annotation"
}

# Set aside drivers that have no load
# A tie cell whose net lost its load to scan stitching, or a dummy load of the clock tree with its
# output left open, has no wire to extract. An input port counts as a driver with a load.
set floating 0
set listed 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
    continue
  }
  if {$section ne "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    if {[llength [get_ports -quiet $name]] == 1} {
      continue
    }
    error "report_parasitic_annotation names $name, which is no pin or port of the design"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    incr floating
    continue
  }
  set loads 0
  set others [$net connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $others finish
  if {$loads == 0} {
    incr floating
  }
}
if {$listed != $unannotated} {
  error "report_parasitic_annotation counts $unannotated unannotated drivers and lists $listed; see $annotation"
}
set missing [expr {$unannotated - $floating + $partial}]
progress "$unannotated unannotated drivers ($floating of them without a load) and $partial partially unannotated drivers"

# Name the level that holds a pin
proc owner {pin engines} {
  set name [get_full_name $pin]
  foreach engine $engines {
    if {[string first "$engine/" $name] == 0} {
      return $engine
    }
  }
  return top
}

# Place a path inside one engine, inside the top or across the boundary
# Returns the class (engine, top or crossing) and the words for the report.
proc locate {path_end engines} {
  set owners {}
  foreach point [get_property $path_end points] {
    set owner [owner [get_property $point pin] $engines]
    if {$owner ni $owners} {
      lappend owners $owner
    }
  }
  if {[llength $owners] > 1} {
    return [list crossing "crossing [join $owners { to }]"]
  } elseif {$owners eq "top"} {
    return [list top "inside the top"]
  }
  return [list engine "inside [lindex $owners 0]"]
}

# Time both checks
set out [open $report w]
puts $out "Flat timing of the encoder, mode $mode, corner $corner"
puts $out ""
puts $out "Liberty: [join $::env(FLAT_LIBS) "\n         "]"
puts $out "Engine netlist: $::env(FLAT_ENGINE_NETLIST)"
puts $out "Top netlist: $::env(FLAT_TOP_NETLIST)"
puts $out "Constraints: $::env(FLAT_SDC)"
puts $out "Engines: [join $engines {, }]"
if {$no_spef} {
  puts $out "Parasitics: NONE READ (FLAT_NO_SPEF=1). The figures below test the script and are no timing result."
} else {
  puts $out "Parasitics: $::env(FLAT_TOP_SPEF) at the top, $::env(FLAT_ENGINE_SPEF) at each engine"
}
puts $out "Unannotated drivers: $unannotated, of which $floating drive no load; partially unannotated: $partial"
puts $out "Drivers with a load and missing parasitics: $missing (limit $max_unannotated)"
set results [list mode $mode corner $corner spef [expr {!$no_spef}] unannotated $missing]
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  progress "$check worst slack [format %.1f $worst] ps, $violations violating endpoints"

  # Take the worst paths before any other query, which would free them
  set path_ends [find_timing_paths -path_delay $side -group_path_count $scan_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    error "no $check path was found"
  }

  # List the worst paths
  puts $out ""
  puts $out "[string totitle $check]"
  puts $out "  Worst slack: [format %.1f $worst] ps"
  puts $out "  Violating endpoints: $violations"
  puts $out "  The $path_count worst paths:"
  puts $out [format "  %9s  %-44s  %s" "slack ps" "location" "startpoint -> endpoint"]
  foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set where [lindex [locate $path_end $engines] 1]
    puts $out [format "  %9.1f  %-44s  %s -> %s" [get_property $path_end slack] $where $start $end]
  }
  set first [lindex $path_ends 0]
  set first_where [lindex [locate $first $engines] 1]

  # Find the worst slack of each location
  set classes [dict create]
  foreach path_end $path_ends {
    set class [lindex [locate $path_end $engines] 0]
    if {![dict exists $classes $class]} {
      dict set classes $class [get_property $path_end slack]
    }
  }
  puts $out "  Worst slack by location, among the [llength $path_ends] worst endpoints:"
  foreach class {engine top crossing} label {"inside an engine" "inside the top" "across the boundary"} {
    set value [expr {[dict exists $classes $class] ? [format %.1f [dict get $classes $class]] : "none"}]
    puts $out [format "    %-20s %s" $label $value]
    lappend results ${check}_$class $value
  }
  lappend results ${check}_wns [format %.1f $worst] ${check}_violations $violations ${check}_where $first_where
}

# Time the paths inside each engine
# Both ends lie in one engine (registers, SRAMs and clock gates), as in the engine's own run.
puts $out ""
puts $out "Paths inside each engine, from and to its own cells"
puts $out [format "  %-24s %12s %12s" engine "setup ps" "hold ps"]
set inside(max) {}
set inside(min) {}
set leaving {}
foreach engine $engines {
  set ends [get_cells "[string map {[ \\[ ] \\]} $engine]/*"]
  set row {}
  foreach side {max min} {
    set path_ends [find_timing_paths -from $ends -to $ends -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
      error "no path was found inside $engine"
    }
    set slack [get_property [lindex $path_ends 0] slack]
    lappend inside($side) $slack
    lappend row [format %.1f $slack]

    # Flag a path that leaves the engine on its way
    if {[lindex [locate [lindex $path_ends 0] $engines] 0] ne "engine"} {
      lappend leaving "$engine $side"
    }
  }
  puts $out [format "  %-24s %12s %12s" $engine {*}$row]
}
if {[llength $leaving] > 0} {
  puts $out "  These worst paths leave their engine on the way: [join $leaving {, }]"
}
lappend results setup_inside [format %.1f [tcl::mathfunc::min {*}$inside(max)]]
lappend results hold_inside [format %.1f [tcl::mathfunc::min {*}$inside(min)]]
progress "worst inside an engine, setup [lindex $results end-2] ps, hold [lindex $results end] ps"
close $out

# Append the worst path of each check in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

# Hand the figures to the wrapper
set line "RESULT [join [lmap {key value} $results {string cat $key = $value}] |]"
set out [open $report a]
puts $out ""
puts $out $line
close $out
puts $line

# Fail on missing parasitics
if {!$no_spef && $missing > $max_unannotated} {
  error "$missing drivers lack parasitics, above the limit of $max_unannotated; see $annotation"
}
progress "done, report $report"
