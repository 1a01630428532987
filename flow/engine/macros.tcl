# Engine macro placement

# Core and placement grid, shared with the procedures below
# ORFS sources this file inside a procedure, so shared values live in the global namespace.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [expr {[$site getWidth] / 1000.0}]
set ::row_height [expr {[$site getHeight] / 1000.0}]
set ::core_x [expr {[$core xMin] / 1000.0}]
set ::core_y [expr {[$core yMin] / 1000.0}]
set core_width [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]

# Find the seven SRAMs by their masters
proc srams_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Snap a core-relative position to the placement grid and place the macro there
proc place_at {name x y orientation} {
  set snapped_x [expr {$::core_x + round($x / $::site_width) * $::site_width}]
  set snapped_y [expr {$::core_y + round($y / $::row_height) * $::row_height}]
  place_macro -macro_name $name -location [list $snapped_x $snapped_y] -orientation $orientation
  puts "placed $name at $snapped_x $snapped_y $orientation"
}

set banks [srams_of fakeram_256x64]
set index [srams_of fakeram_256x128]
set row_buffers [srams_of fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $index] != 1 || [llength $row_buffers] != 2} {
  error "expected 4 tile-buffer banks, 1 index and 2 row buffers, found $banks / $index / $row_buffers"
}

# The kit's SRAMs have every signal pin on one long edge, so each pair stands with its pin edges
# facing a shared logic channel. Spine-facing half (bottom): a 14 um band above the pins for the
# port registers, the index on the west edge and the tile-buffer banks in two facing pairs.
set pin_band 14.0
set channel 10.0
set bank_width 16.72
place_at [lindex $index 0] 0.0 $pin_band MY

set index_width 16.72
set banks_width [expr {4 * $bank_width + 2 * $channel + 2.0}]
set pair_x [expr {$index_width + ($core_width - $index_width - $banks_width) / 2.0}]
place_at [lindex $banks 0] $pair_x $pin_band MY
place_at [lindex $banks 1] [expr {$pair_x + $bank_width + $channel}] $pin_band R0
set pair_x [expr {$pair_x + 2 * $bank_width + $channel + 2.0}]
place_at [lindex $banks 2] $pair_x $pin_band MY
place_at [lindex $banks 3] [expr {$pair_x + $bank_width + $channel}] $pin_band R0

# Far half: the row buffers near the top edge, pins facing the transform between them
set rb_width 8.36
set rb_height 28.0
set rb_y [expr {$core_height - $rb_height - 4.0}]
set rb_x [expr {$core_width / 2.0 - $rb_width - $channel / 2.0}]
place_at [lindex $row_buffers 0] $rb_x $rb_y MY
place_at [lindex $row_buffers 1] [expr {$rb_x + $rb_width + $channel}] $rb_y R0
