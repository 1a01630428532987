# Port buffers beside their pins

# Global placement puts each port buffer near its logic, which leaves a long wire between the pin and
# the buffer that no later repair sees. Each buffer that sits on a port's net moves to its pin here,
# inside the core, and detailed placement legalises it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin yMin] + [$pin yMax]) / 2))}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "port_buffers: $moved port buffers moved to their pins"
