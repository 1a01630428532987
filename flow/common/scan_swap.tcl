# Scan flip-flops

# Every DFFHQN flip-flop becomes the SDFH of the same drive and threshold, which has the same QN
# function with SE low. The masters differ in their pins, so each flip-flop is made anew under its
# own name with the same connections. SE joins scan_en; SI is left for the stitching after global placement.
# Clock gates inferred by synthesis have SE tied low: they join scan_en too, so that every gated
# register shifts. Reset synchronisers (DFFASRHQN) have no scan twin and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in [$block getName]"
}
set swapped 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
      lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match ICGx* $master]} {
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net ne $scan_enable} {
      $test_pin disconnect
      $test_pin connect $scan_enable
      incr gates
    }
  }
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "scan_swap: $swapped flip-flops swapped to SDFH, $gates clock gates joined to scan_en"
