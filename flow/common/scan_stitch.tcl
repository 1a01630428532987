# Scan chain stitching by placement

# The scan flip-flops are cut into SCAN_CHAINS chains of equal length (within one flip-flop) by
# their x position after the first global placement. Each chain climbs the west half of its strip
# and comes back down the east half, so that it starts and ends near the pins on the spine-facing
# edge. It runs from scan_in[i] through the flip-flops, QN to SI, to a lockup latch that is
# transparent while the clock is low, and on to scan_out[i]. SDFH has only QN, so every stage inverts.
# Both ends are gated by scan_en, so outside shift the scan ports start and end no path.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set clock [$block findNet clk]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]

# Scan flip-flops by position
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flip-flops for $chains chains"
}
set flops [lsort -integer -index 0 $flops]

# Cut into strips of equal count and order each one up and back down
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out length (flip-flops in shift order follow)"
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set half [expr {$length / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [concat $up $down]

  # Stitch scan_in through the flip-flops, gated by scan_en so that no path leaves the port outside shift
  set scan_in [$block findNet "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "scan_stitch: no net scan_in\[$chain\]"
  }
  set head [odb::dbInst_create $block $and_master "scan_head_$chain"]
  [$head findITerm A] connect $scan_in
  [$head findITerm B] connect $scan_enable
  set previous [odb::dbNet_create $block "scan_head_net_$chain"]
  [$head findITerm Y] connect $previous
  set names {}
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $output connect $previous
    }
    lappend names [$inst getName]
  }

  # End in a lockup latch, and drive scan_out through a gate that holds it low outside shift
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock
  set latch_net [odb::dbNet_create $block "scan_lockup_net_$chain"]
  [$latch findITerm Q] connect $latch_net
  set tail [odb::dbInst_create $block $and_master "scan_tail_$chain"]
  [$tail findITerm A] connect $latch_net
  [$tail findITerm B] connect $scan_enable
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        set orphan 1
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL"} {
            set orphan 0
          }
        }
        if {$orphan} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  [$tail findITerm Y] connect $out_net
  puts $report "$chain scan_in\[$chain\] scan_out\[$chain\] $length"
  puts $report "  [join $names "\n  "]"
  puts "scan_stitch: chain $chain has $length flip-flops"
}
close $report
puts "scan_stitch: $total flip-flops in $chains chains, each ending in a lockup latch"
