# Boxes of a top layout's engines and hold buffers, for scripts/eco_marker_image.py
# DUMP_DB is the database, DUMP_OUT the text file written (kind, name and box in um a line).

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set u [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP_OUT) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin]/$u}] [expr {[$die yMin]/$u}] [expr {[$die xMax]/$u}] [expr {[$die yMax]/$u}]"
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  set n [$inst getName]
  set kind ""
  if {$m eq "engine"} { set kind engine } elseif {[regexp {^hold[0-9]+$} $n]} { set kind hold } elseif {[string match fakeram* $m] || [string match fakeregfile* $m]} { set kind sram }
  if {$kind eq ""} continue
  set b [$inst getBBox]
  puts $out "$kind $n [expr {[$b xMin]/$u}] [expr {[$b yMin]/$u}] [expr {[$b xMax]/$u}] [expr {[$b yMax]/$u}]"
}
close $out
