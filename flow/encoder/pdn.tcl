# Encoder power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Engine pin centres, equally spaced along the rows
# An engine's VDD and VSS straps can end a few tracks apart, so each engine counts once, at the mean
# of its two pin centres.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "engine"} {
    set sum 0
    foreach pin {VDD VSS} {
      set box [[$inst findITerm $pin] getBBox]
      incr sum [expr {[$box xMin] + [$box xMax]}]
    }
    lappend centres [expr {$sum / 4}]
  }
}
set centres [lsort -integer -unique $centres]
if {[llength $centres] < 2} {
  error "pdn: expected engines in two or more columns, found [llength $centres]"
}
set engine_step [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]
foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
  if {abs($right - $left - $engine_step) > 2} {
    error "pdn: engine pin centres are not equally spaced ($centres)"
  }
}

# The solver feeds each engine at the middle of every M6 pin, so a VDD and a VSS M7 strap straddle
# that line over each engine. Their pitch is the nearest to 10.8 um that divides the engine spacing.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch [expr {round($engine_step / round($engine_step / (10.8 * $dbu))) / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_pair [expr {[lindex $centres 0] / double($dbu) - ($m7_width + $m7_spacing) / 2.0}]
set m7_offset [expr {fmod($first_pair - $core_x, $m7_pitch)}]
puts "pdn: M7 straps at [format %.3f $m7_pitch] um pitch, offset [format %.3f $m7_offset] um"

# Top grid: rails and M5/M6 straps in the spine and channels, M7 to M9 straps over the whole die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# M8 and M9 carry no signals, so their straps take the kit's widest metal (2 um) at the wide-metal
# spacing, with eight pairs to each bump pitch
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# A cut pitch of 0.078 um leaves the 45 nm that the deck wants between V6 cuts, with 28 cuts a via
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Engines: their M6 supply pins joined from the M7 straps above them
define_pdn_grid -name engines -voltage_domains CORE -macro -cells engine -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
