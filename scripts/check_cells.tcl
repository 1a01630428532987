# Cell counts and threshold-voltage mix of a placed level

# Reads CHECK_DB and prints the placed cells by kind; fails if SLVT cells pass the specification's
# 25% of the cells. Taps, fill, decap and macros are not counted as cells.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 flops 0 latches 0 gates 0 macros 0 taps 0 area 0.0]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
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
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, $cells)}]
puts [format "cells %d (area %.0f um2): LVT %d, RVT %d, SLVT %d (%.1f%%); flip-flops %d, latches %d, clock gates %d; macros %d; taps and fill %d" \
  $cells [dict get $counts area] [dict get $counts lvt] [dict get $counts rvt] [dict get $counts slvt] $slvt_share \
  [dict get $counts flops] [dict get $counts latches] [dict get $counts gates] [dict get $counts macros] [dict get $counts taps]]
if {$slvt_share > 25.0} {
  puts [format "FAIL  SLVT %.1f%% of the cells, at most 25%%" $slvt_share]
  exit 1
}
puts [format "PASS  SLVT %.1f%% of the cells, at most 25%%" $slvt_share]
