# Cell counts, threshold-voltage mix and hold buffers of a level

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Bounds in percent; a test of the check tightens them by CHECK_SLVT_MAX and CHECK_HOLD_MAX
set slvt_max 25.0
if {[info exists ::env(CHECK_SLVT_MAX)]} {
  set slvt_max $::env(CHECK_SLVT_MAX)
}
set hold_max 10.0
if {[info exists ::env(CHECK_HOLD_MAX)]} {
  set hold_max $::env(CHECK_HOLD_MAX)
}
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

# Count the cells, leaving out taps, fill, decap and macros
# Hold repair in this OpenROAD names every buffer that it inserts hold<N> (RSZ-0032 counts them in
# the flow's log). A delay cell under another name is counted apart, so that a change of the naming
# shows up instead of reading as zero hold buffers.
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 flops 0 latches 0 gates 0 macros 0 taps 0 area 0.0 \
  hold 0 hold_area 0.0 other_delay 0]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* $name] || [string match FILLER* $name] \
    || [string match DECAP* $name]} {
    dict incr counts taps
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr counts hold
    dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
  } elseif {[string match HB* $name] || [string match DLY* $name]} {
    dict incr counts other_delay
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts lvt
  } else {
    dict incr counts rvt
  }
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  } elseif {[string match DLL* $name] || [string match DHL* $name]} {
    dict incr counts latches
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  }
}
set cells [dict get $counts cells]
set area [dict get $counts area]
puts [format "cells %d (area %.0f um2): LVT %d, RVT %d, SLVT %d; flip-flops %d, latches %d, clock gates %d; macros %d; taps and fill %d" \
  $cells $area [dict get $counts lvt] [dict get $counts rvt] [dict get $counts slvt] \
  [dict get $counts flops] [dict get $counts latches] [dict get $counts gates] [dict get $counts macros] [dict get $counts taps]]
if {$cells == 0} {
  puts "FAIL  no cells in $::env(CHECK_DB)"
  exit 1
}

# Threshold-voltage mix
set slvt_share [expr {100.0 * [dict get $counts slvt] / $cells}]
verdict [expr {$slvt_share <= $slvt_max}] [format "SLVT %.1f%% of the cells, at most %s%%" $slvt_share $slvt_max]

# Hold buffers
set hold_share [expr {100.0 * [dict get $counts hold_area] / $area}]
puts [format "hold buffers %d (%.1f um2); delay cells under other names %d" \
  [dict get $counts hold] [dict get $counts hold_area] [dict get $counts other_delay]]
if {[dict get $counts hold] == 0 && [dict get $counts other_delay] > 0} {
  verdict 0 "hold buffers: none named hold<N>, but [dict get $counts other_delay] delay cells, so the naming is not known"
} else {
  verdict [expr {$hold_share < $hold_max}] [format "hold buffers %.2f%% of the cell area, under %s%%" $hold_share $hold_max]
}

if {$failures > 0} {
  puts "check_cells: $failures targets missed"
  exit 1
}
puts "check_cells: every target met"
