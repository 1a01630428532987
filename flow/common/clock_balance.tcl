# Leaf balancing of the clock tree

# The tree builder balances the branches behind clock gates against the free ones only coarsely, and
# left about 125 ps between register groups at the slow corner, which cost thousands of hold buffers.
# Here each leaf net's registers are brought up to the latest leaf's latency by buffers in front of
# the leaf's driver. Latencies are read at the slow corner, where the spread is widest.
proc rwe_leaf_latencies {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $groups $name] || $arrival > [dict get $groups $name]} {
      dict set groups $name $arrival
    }
  }
  return $groups
}

set ::rwe_balance_count 0
proc rwe_balance_leaves {buffer_cell step tolerance {target 0.0}} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set groups [rwe_leaf_latencies]
  set latest $target
  dict for {name arrival} $groups {
    set latest [expr {max($latest, $arrival)}]
  }
  set inserted 0
  set leaves 0
  dict for {name arrival} $groups {
    set count [expr {int(round(($latest - $arrival - $tolerance) / $step))}]
    if {$count <= 0} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "clock_balance: no net $name in the database"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set input [$driver findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      set upstream [$input getNet]
      insert_buffer -buffer_cell $buffer_cell -net [$upstream getName] \
        -load_pins [list "[$driver getName]/A"] \
        -buffer_name "clkbal_$::rwe_balance_count" -net_name "clkbal_net_$::rwe_balance_count" \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      incr inserted
      incr ::rwe_balance_count
    }
    incr leaves
  }
  puts [format "clock_balance: latest leaf %.1f ps, %d buffers before %d leaves" $latest $inserted $leaves]
  return $latest
}
