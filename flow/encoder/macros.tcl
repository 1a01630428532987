# Encoder floorplan: engines and the thermal keep-out

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Engines by number, from the index in their instance names
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "engine"} {
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> number]} {
      error "no engine number in [$inst getName]"
    }
    lappend engines [list $number [$inst getName] [$inst getMaster]]
  }
}
set engines [lsort -integer -index 0 $engines]
set engine_count [llength $engines]
if {$engine_count ni {6 8}} {
  error "expected 6 or 8 engines, found $engine_count"
}
set columns [expr {$engine_count / 2}]
set master [lindex $engines 0 2]
set engine_width [expr {[$master getWidth] / double($dbu)}]
set engine_height [expr {[$master getHeight] / double($dbu)}]

# Two rows around the spine, channels of at most 12 um, the die's spare width split between the two
# edges. Positions are counted in whole sites so that every channel has the same width.
# North engines keep their pins (bottom edge) towards the spine; south engines are mirrored about
# the x axis so that theirs face it too.
# place_macro moves a macro up to the 48 nm grid of its pin tracks, so the column step is kept to a
# multiple of 8 sites (432 nm): every column then moves alike and the engines stay equally spaced,
# which the M7 grid over their supply pins needs.
set engine_sites [expr {round($engine_width / $site_width)}]
set channel_sites [expr {int(floor(12.0 / $site_width))}]
while {($engine_sites + $channel_sites) % 8 != 0} {
  incr channel_sites -1
}
set die_sites [expr {round($die_width / $site_width)}]
set row_sites [expr {$columns * $engine_sites + ($columns - 1) * $channel_sites}]
set margin_sites [expr {8 * round(($die_sites - $row_sites) / 16.0)}]
set margin_y [expr {round($margin_sites * $site_width / $row_height) * $row_height}]
foreach entry $engines {
  lassign $entry number name
  set column [expr {$number % $columns}]
  set x [expr {($margin_sites + $column * ($engine_sites + $channel_sites)) * $site_width}]
  if {$number < $columns} {
    set y [expr {round(($die_height - $margin_y - $engine_height) / $row_height) * $row_height}]
    set orientation R0
  } else {
    set y $margin_y
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "placed engine $number ($name) at $x $y $orientation"
}

# Thermal monitor keep-out: 40 x 40 um on the spine at two thirds of the width from the west edge,
# with no cells and no wires on M1 to M7
set keepout_x [expr {2.0 * $die_width / 3.0 - 20.0}]
set keepout_y [expr {$die_height / 2.0 - 20.0}]
set box [list [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
  [expr {round(($keepout_x + 40.0) * $dbu)}] [expr {round(($keepout_y + 40.0) * $dbu)}]]
set blockage [odb::dbBlockage_create $block {*}$box]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}
puts "keep-out at $keepout_x $keepout_y, 40 x 40 um"

# Cut the rows at the keep-out, so that no tap or filler is placed in it
set keep_xmin [lindex $box 0]
set keep_ymin [lindex $box 1]
set keep_xmax [lindex $box 2]
set keep_ymax [lindex $box 3]
set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $keep_ymin || [$row_box yMin] >= $keep_ymax} {
    continue
  }
  if {[$row_box xMax] <= $keep_xmin || [$row_box xMin] >= $keep_xmax} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set x0 [$row_box xMin]
  set y0 [$row_box yMin]
  set x1 [$row_box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {($keep_xmin - $x0) / $spacing}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x0 $y0 $orient HORIZONTAL $left_sites $spacing
  }
  set right_start [expr {$x0 + (($keep_xmax - $x0 + $spacing - 1) / $spacing) * $spacing}]
  set right_sites [expr {($x1 - $right_start) / $spacing}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_start $y0 $orient HORIZONTAL $right_sites $spacing
  }
  incr cut
}
puts "keep-out: $cut rows cut"
