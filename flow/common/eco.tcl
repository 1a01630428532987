# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/common/eco_clock.tcl
source $::env(PROJECT_DIR)/flow/common/eco_spef.tcl
source $::env(PROJECT_DIR)/flow/common/eco_access.tcl
set_thread_count [expr {min($::env(NUM_CORES), 4)}]

# Load the judged layout without its written constraints
# The written SDC ties each port budget to the register that was nearest the mean clock arrival
# when the tree was built (sign-off picks it again on the final layout: T9's first ECO read hold
# +2.3 ps where sign-off read -10.7 ps). The project's SDC is read once the parasitics are in.
set source_db $::env(ECO_SOURCE_DB)
set eco_spef $::env(ECO_SPEF)

# Resume after the last pass that a stopped run with the same inputs finished
# A pass of the top takes one to two hours, most of it in routing, so each pass's routed and
# extracted result is kept with the digest of the stage's inputs (ECO_INPUTS_DIGEST, from
# scripts/eco_stage.sh), and a run with that digest starts from it.
set checkpoint $::env(RESULTS_DIR)/eco_checkpoint
set resumed 0
if {[info exists ::env(ECO_INPUTS_DIGEST)] && [file exists $checkpoint.txt]} {
  set handle [open $checkpoint.txt]
  lassign [split [string trimright [read $handle] "\n"] "\n"] digest done
  close $handle
  if {$digest eq $::env(ECO_INPUTS_DIGEST) && [file exists $checkpoint.odb] && [file exists $checkpoint.spef]} {
    set resumed $done
    set source_db $checkpoint.odb
    set eco_spef $checkpoint.spef
    puts "eco: resuming after pass $resumed, from $checkpoint.odb with $checkpoint.spef"
  } else {
    puts "eco: $checkpoint.txt belongs to other inputs and is not used"
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_db
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Check that the parasitics belong to this layout
eco_check_spef $block $eco_spef

# Estimate the nets that the repairs change
# Without an estimate the resizer times every net it has touched with no wire at all, so the first
# round sized its long-net buffers against pin loads alone. The placement estimate comes first and
# the routed parasitics then replace it on every net that stays as routed.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $eco_spef
}

# Read the project's constraints on the built tree
# Time the scan outputs' setup as the shift mode does
# Constraints that leave this setup to the shift mode at 10 ns (a false path at 1 ns; the encoder's
# own constraints before the scan outputs were timed in the flow) are mended here: every scan output
# is launched by a lockup latch that opens on the falling edge, so at the flow's period P an output
# delay of P/2 - 3% P - (S/2 - B - 3% S), for the shift period S and the scan-port budget B, leaves
# each path the slack that the shift mode gives it (with the same reference register). On T11 this
# reads scan_out[2] at -109.9 ps, scan_out[11] at +180.4 ps and scan_out[0] at -14.8 ps, as its
# sign-off run did in shift at SS. ECO_SCAN_OUT_SHIFT gives S and B.
proc eco_read_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(RWE_SDC)]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(ECO_SCAN_OUT_SHIFT)] && $::env(ECO_SCAN_OUT_SHIFT) ne ""} {
    lassign $::env(ECO_SCAN_OUT_SHIFT) shift_period shift_budget
    set flow_period [get_property [get_clocks clk] period]
    set scan_out_delay [expr {$flow_period / 2.0 - 0.03 * $flow_period \
      - ($shift_period / 2.0 - $shift_budget - 0.03 * $shift_period)}]
    set scan_outputs [get_ports scan_out*]
    if {[llength $scan_outputs] == 0} {
      error "eco: no scan_out ports to time"
    }
    unset_path_exceptions -setup -to $scan_outputs
    set_output_delay {*}[at_mean_arrival clk] -max $scan_out_delay $scan_outputs
    puts [format "eco: %d scan outputs timed as in shift (period %s, budget %s): output delay %.1f at %s" \
      [llength $scan_outputs] $shift_period $shift_budget $scan_out_delay $flow_period]
  }
}
eco_read_constraints
if {[info exists ::env(ECO_SCAN_OUT_SHIFT)] && $::env(ECO_SCAN_OUT_SHIFT) ne ""} {
  report_checks -path_delay max -to [get_ports scan_out*] -format end -group_path_count 10
}

proc ps { seconds } {
  format %.1f [sta::time_sta_ui $seconds]
}

proc report_eco { stage } {
  puts "eco $stage: setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps,\
    setup TNS [ps [sta::total_negative_slack_cmd max]] ps,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  report_check_types -max_slew -max_capacitance -violators
}

# Hold at the input ports against an earlier reference (ECO_INPUT_HOLD_SHIFT, see the hold repair)
proc eco_input_hold_shifted {} {
  return [expr {[info exists ::env(ECO_INPUT_HOLD_SHIFT)] && $::env(ECO_INPUT_HOLD_SHIFT) ne ""}]
}

# Move the minimum input delay of the ports ECO_INPUT_HOLD_PORTS earlier by ECO_INPUT_HOLD_SHIFT ps;
# returns the ports. eco_read_constraints puts the constraints back.
proc eco_shift_input_hold {} {
  set shifted {}
  foreach port [get_ports $::env(ECO_INPUT_HOLD_PORTS)] {
    if {[get_property $port direction] eq "input"} {
      lappend shifted $port
    }
  }
  if {[llength $shifted] == 0} {
    error "eco: ECO_INPUT_HOLD_PORTS ($::env(ECO_INPUT_HOLD_PORTS)) names no input port"
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-1.0 * $::env(ECO_INPUT_HOLD_SHIFT)}] $shifted
  return $shifted
}

report_eco before
set clock [expr {[info exists ::env(RWE_BALANCE_CLOCK)] ? $::env(RWE_BALANCE_CLOCK) : "clk"}]
set micron [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_CLOCK_REACH) * $micron}]
set tolerance $::env(ECO_PORT_SKEW)
set clock_master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
set ::eco_clock_count 0
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set spef $eco_spef

# Judge a pass's extracted result; returns 1 where another pass is to run
proc eco_another_pass {pass clock reach} {
  # Judge the input ports' hold against the same earlier reference that the repair used
  # The routing of a pass can change the wires that the repair timed: on T13 the slew step sized
  # the driver of scan_in[35] (BUFx2 to BUFx5), the router laid that net again, and its path to
  # g_column[3].u_column_stage.eng_dr_credit[1] came out 40 ps faster than the flow's wire that the
  # repair had read (113.9 against 73.5 ps through scan_head_35 at SS, in a trial with a 35 ps
  # shift). The extracted check read the constraints without the shift, so the stage ended while
  # the path missed the shifted budget by 17.1 ps, and flat timing read it at -7.1 ps. A miss here
  # asks for another pass.
  set shifted_miss 0
  if {[eco_input_hold_shifted]} {
    set shifted [eco_shift_input_hold]
    set shifted_hold [sta::worst_slack_cmd min]
    puts [format "eco: pass %d extracted, %d input ports with their minimum input delay %.1f ps earlier: hold %s ps" \
      $pass [llength $shifted] $::env(ECO_INPUT_HOLD_SHIFT) [ps $shifted_hold]]
    report_checks -path_delay min -from $shifted -format end -group_path_count 10
    set shifted_miss [expr {$shifted_hold < 0}]
    eco_read_constraints
  }

  # Count the misses that the extraction still shows
  set far 0
  set registers [eco_clock_registers $clock]
  set leaves [eco_clock_leaves $registers]
  dict for {name entry} $registers {
    if {[eco_far_register $leaves $name $entry $reach]} {
      incr far
    }
  }
  set misses [expr {([sta::worst_slack_cmd max] < 0) + ([sta::worst_slack_cmd min] < 0) \
    + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $far + $shifted_miss}]
  puts "eco: pass $pass leaves $misses kinds of miss or violating pins, $far far registers"
  if {$misses == 0} {
    return 0
  }
  if {$pass >= $::env(ECO_PASSES)} {
    puts "eco: stopped after $pass passes with misses left"
    return 0
  }
  return 1
}

# Judge the kept pass of a resumed run first
set passes_left 1
if {$resumed > 0} {
  report_eco "pass $resumed extracted"
  set passes_left [eco_another_pass $resumed $clock $reach]
  if {!$passes_left} {
    file copy -force $checkpoint.odb $::env(RESULTS_DIR)/5_route.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  }
}

for {set pass [expr {$resumed + 1}]} {$passes_left} {incr pass} {
  puts "eco: pass $pass"

  # Take out the fillers
  remove_fillers

  # Note the cells as they stand
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }

  # Repair while the global router records the touched nets
  log_cmd global_route -start_incremental

  # Move far registers to a nearer leaf of their own tree
  # The tree builder's clustering can put a stray register into a cluster far away (T9: a register
  # of column 3 on a leaf 126 um off, 188 ps of clock slew at TT). A register whose leaf driver is
  # out of reach joins the nearest leaf of the same source, or gets a buffer of its own beside it.
  # With ECO_CLOCK_SLEW set, only a far register whose clock pin is also slower than that (ps, the
  # slowest of the loaded corners) is taken. On T12 the step moved two registers, and only one of
  # them missed the sign-off's clock-pin limit (frame_num_east[6] of column 2, 131.5 ps here,
  # 124.4 ps at TT against 60); the other (st_data_east[97] of column 0, 55.2 ps here) joined a
  # leaf of column 0's input stage, whose reroute left the two shorts that stopped T12's second
  # round.
  set ::eco_clock_nets {}
  set registers [eco_clock_registers $clock]
  set leaves [eco_clock_leaves $registers]
  set moved 0
  set buffered 0
  set slew_kept 0
  dict for {name entry} $registers {
    lassign $entry iterm net arrival x y
    if {![eco_far_register $leaves $name $entry $reach]} {
      if {[dict exists $leaves [$net getName]]} {
        lassign [dict get $leaves [$net getName]] leaf lx ly
        if {abs($lx - $x) + abs($ly - $y) > $reach} {
          incr slew_kept
        }
      }
      continue
    }
    set target [eco_nearest_leaf $leaves $entry $reach -1e30 1e30]
    if {$target ne ""} {
      eco_move_pin $iterm $target
      incr moved
    } else {
      eco_clock_buffer $block $clock_master [list $iterm]
      incr buffered
    }
  }
  puts "eco: $moved far registers moved to a nearer leaf, $buffered buffered, $slew_kept far registers left within the clock slew"

  # Split the slow leaves of the other clocks
  # The tree builder times clock wires at M5's resistance (cts_pre.tcl), but the router lays a leaf
  # on M2 to M4, at about twice the resistance a micron. On T14 three tck leaves ran from drivers
  # 15 to 25 um off the TAP's own registers on to the clones of its clock gates, up to 146 um away,
  # and 15 of the TAP's registers read 60.6 to 119.9 ps of clock slew at TT against sign-off's
  # 60 ps (22 of them over 60 ps at SS). For each clock in ECO_LEAF_SPLIT, the registers on one net
  # whose clock pin is slower than ECO_CLOCK_SLEW (ps, the slowest loaded corner) get one buffer
  # at their centre, fed from that net: the leaf keeps its other pins, and the buffer drives a
  # short net. The balanced clock is left to the steps above and below.
  if {[info exists ::env(ECO_LEAF_SPLIT)] && $::env(ECO_LEAF_SPLIT) ne ""} {
    if {![info exists ::env(ECO_CLOCK_SLEW)] || $::env(ECO_CLOCK_SLEW) eq ""} {
      error "eco: ECO_LEAF_SPLIT needs ECO_CLOCK_SLEW"
    }
    foreach split_clock $::env(ECO_LEAF_SPLIT) {
      if {$split_clock eq $clock} {
        error "eco: ECO_LEAF_SPLIT names the balanced clock $clock"
      }
      if {[get_clocks -quiet $split_clock] eq ""} {
        error "eco: ECO_LEAF_SPLIT names $split_clock, which is no clock"
      }
      set slow_pins [dict create]
      set split_registers [eco_clock_registers $split_clock]
      dict for {name entry} $split_registers {
        set pin [dict get $::eco_register_pins $name]
        if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
          set net [lindex $entry 1]
          dict lappend slow_pins [$net getName] [lindex $entry 0]
        }
      }
      set split_count 0
      dict for {net_name iterms} $slow_pins {
        set buffer [eco_clock_buffer $block $clock_master $iterms]
        puts "eco: $split_clock leaf $net_name: [llength $iterms] registers over $::env(ECO_CLOCK_SLEW) ps on [$buffer getName]"
        incr split_count [llength $iterms]
      }
      puts "eco: $split_clock: $split_count of [dict size $split_registers] registers over $::env(ECO_CLOCK_SLEW) ps of clock slew, [dict size $slow_pins] leaves split"
    }
  }
  eco_refresh $spef $::eco_clock_nets

  # Balance the port registers
  # Registers on port paths must stay close to their mean arrival. An outlier joins a nearby leaf
  # of its own source near the mean. Early outliers left over get a delay buffer a leaf, and the
  # group is measured again.
  # Every register that this moves or delays changes its clock leaf nets, and the global router
  # reroutes each changed net whole: on T12 its 36 moves rerouted the leaves of column 0's input
  # stage, and 19 of the 25 router violations that two reruns of the named nets left unchanged were
  # shorts with those leaf nets. ECO_PORT_BALANCE=leaf delays whole leaves instead: a leaf that
  # holds early port registers and no late one gets a buffer in front of its driver, which changes
  # only the short net into the driver (a probe on T12's layout: the leaf net kept its wires, the
  # net into the driver and the buffer's own net were the only ones rerouted). Late outliers are
  # left. ECO_PORT_BALANCE=off leaves the step out.
  set port_names [eco_port_registers $::env(ECO_PORT_SKIP)]
  set port_mode [expr {[info exists ::env(ECO_PORT_BALANCE)] ? $::env(ECO_PORT_BALANCE) : "move"}]
  if {$port_mode ni {move leaf off}} {
    error "eco: ECO_PORT_BALANCE must be move, leaf or off, not $port_mode"
  }
  set port_rounds [expr {$port_mode eq "off" ? 0 : 3}]
  if {$port_mode eq "off"} {
    puts "eco: port-register balancing left out (ECO_PORT_BALANCE=off)"
  }
  for {set round 1} {$round <= $port_rounds && $port_mode eq "leaf"} {incr round} {
    set registers [eco_clock_registers $clock]
    set leaves [eco_clock_leaves $registers]
    set group {}
    foreach name $port_names {
      if {[dict exists $registers $name]} {
        lappend group $name
      }
    }
    set mean [eco_mean [lmap name $group {lindex [dict get $registers $name] 2}]]
    set early_leaves [dict create]
    set late_leaves [dict create]
    set early 0
    set late 0
    set lowest 0.0
    set highest 0.0
    foreach name $group {
      lassign [dict get $registers $name] iterm net arrival
      set offset [expr {$arrival - $mean}]
      set lowest [expr {min($lowest, $offset)}]
      set highest [expr {max($highest, $offset)}]
      if {$offset < -$tolerance} {
        dict set early_leaves [$net getName] $net
        incr early
      } elseif {$offset > $tolerance / 2.0} {
        # A leaf that also holds a register late by more than half the tolerance stays as it is,
        # so that a buffer's delay does not push that register out
        dict set late_leaves [$net getName] 1
        if {$offset > $tolerance} {
          incr late
        }
      }
    }
    set delayed 0
    set held 0
    dict for {key net} $early_leaves {
      if {[dict exists $late_leaves $key] || ![dict exists $leaves $key]} {
        incr held
        continue
      }
      eco_leaf_delay $block $clock_master $net
      incr delayed
    }
    puts [format "eco: %d port registers of %s, mean %.1f ps, from %+.1f to %+.1f ps; round %d: %d early on %d leaves, %d leaves delayed, %d held by a late register or no buffer driver; %d late" \
      [llength $group] $clock $mean $lowest $highest $round $early [dict size $early_leaves] $delayed $held $late]
    if {$delayed == 0} {
      break
    }
    eco_refresh $spef $::eco_clock_nets
  }
  for {set round 1} {$round <= $port_rounds && $port_mode eq "move"} {incr round} {
    set registers [eco_clock_registers $clock]
    set leaves [eco_clock_leaves $registers]
    set group {}
    foreach name $port_names {
      if {[dict exists $registers $name]} {
        lappend group $name
      }
    }
    set mean [eco_mean [lmap name $group {lindex [dict get $registers $name] 2}]]
    set early [dict create]
    set moved 0
    set late 0
    foreach name $group {
      set entry [dict get $registers $name]
      lassign $entry iterm net arrival
      set offset [expr {$arrival - $mean}]
      if {abs($offset) <= $tolerance || ![dict exists $leaves [$net getName]]} {
        continue
      }
      set target [eco_nearest_leaf $leaves $entry $reach [expr {$mean - $tolerance / 2.0}] \
        [expr {$mean + $tolerance / 2.0}]]
      if {$target ne ""} {
        eco_move_pin $iterm $target
        incr moved
      } elseif {$offset < 0} {
        dict lappend early [$net getName] $iterm
      } else {
        incr late
      }
    }
    set buffered 0
    dict for {key iterms} $early {
      eco_clock_buffer $block $clock_master $iterms
      incr buffered [llength $iterms]
    }
    puts [format "eco: %d port registers of %s, mean %.1f ps; round %d moved %d, delayed %d behind %d buffers, %d late left" \
      [llength $group] $clock $mean $round $moved $buffered [dict size $early] $late]
    if {$moved + $buffered == 0} {
      break
    }
    eco_refresh $spef $::eco_clock_nets
  }

  # Balance the column registers to their engine
  # The registers that launch into a hardened block or capture from it should meet, on their mean,
  # the block's port registers: its clock pin's insertion plus their insertion behind the pin, from
  # the block's own clock check at the pin's slew (ECO_BLOCK_FIGURES: one table a corner, for the
  # blocks of master ECO_COLUMN_BLOCK). The flow balances every leaf to the latest one at placement
  # estimates; on T11's routed tree the columns stood -11.8 to +24.3 ps from their engines at SS.
  # Insertions are read as the own clock check reads them (midway between early and late, derates
  # removed) at every loaded corner: the top's trunk to an engine pin is mostly wire and the
  # engine's tree mostly cells, so the offset moves between corners (T12 after its third round:
  # engine 0 at -3.1 ps at SS and -10.8 ps at FF). A block whose worse corner is beyond
  # ECO_COLUMN_OFFSET is mended by trial, each edit timed at once on estimated nets and kept only
  # if it brings the worse corner's offset down. A late column gets a buffer in front of the
  # block's clock pin, of the strength that serves best (T12's third round, with one strength for
  # all, overshot by about 13 ps). An early column gets delay buffers in front of leaf drivers, one
  # leaf at a time (below). Only the short net into a leaf driver changes, as with the port
  # registers.
  if {[info exists ::env(ECO_COLUMN_OFFSET)] && $::env(ECO_COLUMN_OFFSET) ne ""} {
    set column_tolerance $::env(ECO_COLUMN_OFFSET)
    set block_tables [dict create]
    foreach file [split $::env(ECO_BLOCK_FIGURES) ","] {
      set handle [open $file]
      set lines {}
      set table_corner ""
      foreach line [split [read $handle] "\n"] {
        if {[regexp {^#.*, [^ ]+ [^ ]+ ([^ ,]+), insertion} $line -> named]} {
          set table_corner $named
        }
        if {[string match "#*" $line] || [string trim $line] eq ""} {
          continue
        }
        if {[llength $line] != 7} {
          error "eco: unread line in $file: $line"
        }
        lappend lines $line
      }
      close $handle
      if {$table_corner ni $::env(CORNERS)} {
        error "eco: $file names no loaded corner ($::env(CORNERS)) in its header"
      }
      dict set block_tables $table_corner $lines
    }
    foreach corner $::env(CORNERS) {
      if {![dict exists $block_tables $corner]} {
        error "eco: ECO_BLOCK_FIGURES has no table for corner $corner"
      }
    }
    unset_timing_derate
    set registers [eco_clock_registers $clock]
    set leaves [eco_clock_leaves $registers]
    set columns [dict create]
    set owner [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(ECO_COLUMN_BLOCK) && [$inst findITerm $clock] ne "NULL"} {
        set sta_name [string map {"\\[" "\[" "\\]" "\]"} [$inst getName]]
        set pins {}
        foreach member [eco_column_registers $sta_name $clock] {
          if {![dict exists $registers $member]} {
            continue
          }
          lappend pins [dict get $::eco_register_pins $member]
          dict lappend owner $member [$inst getName]
        }
        if {[llength $pins] == 0} {
          error "eco: no column register on $clock for [$inst getName]"
        }
        dict set columns [$inst getName] [list $inst $sta_name $pins]
      }
    }
    if {[dict size $columns] == 0} {
      error "eco: ECO_COLUMN_OFFSET is set, but no $::env(ECO_COLUMN_BLOCK) has a $clock pin"
    }
    set names [lsort [dict keys $columns]]
    set offsets [eco_column_offsets $columns $block_tables $clock $names]
    set start_offsets $offsets
    set pin_buffers 0
    set leaf_buffers 0
    set masters [eco_clock_buffer_masters $clock_master]
    # A late column: the buffer in front of the block's clock pin that serves best, or none
    foreach name $names {
      lassign [dict get $columns $name] inst sta_name pins
      set current [dict get $offsets $name]
      set score [eco_column_score $current]
      if {$score <= $column_tolerance || [eco_column_mean $current] <= 0} {
        continue
      }
      set buffer [eco_block_clock_buffer $block [lindex $masters 0] [$inst findITerm $clock]]
      set upstream [[$buffer findITerm A] getNet]
      set pin_net [[$buffer findITerm Y] getNet]
      set best ""
      set best_score $score
      set best_offsets $current
      foreach master $masters {
        $buffer swapMaster $master
        est::estimate_parasitic_net [sta::find_net [$upstream getName]]
        est::estimate_parasitic_net [sta::find_net [$pin_net getName]]
        set trial [dict get [eco_column_offsets $columns $block_tables $clock [list $name]] $name]
        set pin_slew [get_property [get_pins "$sta_name/$clock"] slew_max_rise]
        puts [format "eco: %s clock pin behind %s: %s, pin slew %.1f ps" $name [$master getName] \
          [eco_column_text $trial] $pin_slew]
        if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne "" && $pin_slew > $::env(ECO_CLOCK_SLEW)} {
          continue
        }
        if {[eco_column_score $trial] < $best_score - 0.2} {
          set best $master
          set best_score [eco_column_score $trial]
          set best_offsets $trial
        }
      }
      if {$best eq ""} {
        eco_clock_buffer_undo $block $buffer
        puts [format "eco: %s clock pin left: no buffer brings %s nearer" $name [eco_column_text $current]]
      } else {
        $buffer swapMaster $best
        est::estimate_parasitic_net [sta::find_net [$upstream getName]]
        est::estimate_parasitic_net [sta::find_net [$pin_net getName]]
        incr pin_buffers
        dict set offsets $name $best_offsets
      }
    }
    # Any column still beyond the tolerance: the clock buffers above the block's clock pin, sized by
    # trial. A driver that brings the pin earlier does so at SS by about twice as much as at FF, so
    # it moves an early column's offset up at both corners, and a late one's down, without a new
    # cell or net (T12 after its sixth round: engine 0's tap buffer from BUFx8 to BUFx12f read
    # -3.1/-10.7 ps at SS/FF as +6.6/-6.5 ps; the strengths do not order by drive). ECO_COLUMN_RESIZE levels are sized, from the pin up (default 0,
    # off); a buffer is sized only when every clock sink below it is a block's clock pin or a buffer
    # of those levels, and it is kept at the strength that brings the worst of those blocks' worse
    # corners down by more than 0.2 ps. The levels are swept twice, the pin's own driver first.
    set resize_levels [expr {[info exists ::env(ECO_COLUMN_RESIZE)] && $::env(ECO_COLUMN_RESIZE) ne "" ? \
      $::env(ECO_COLUMN_RESIZE) : 0}]
    set resized_drivers 0
    if {$resize_levels > 0} {
      set chains [dict create]
      set below [dict create]
      foreach name $names {
        lassign [dict get $columns $name] inst sta_name pins
        set net [[$inst findITerm $clock] getNet]
        set chain {}
        for {set level 0} {$level < $resize_levels && $net ne "NULL"} {incr level} {
          set driver [eco_driver $net]
          if {$driver eq ""} {
            break
          }
          set driver_inst [$driver getInst]
          if {![regexp {^BUFx\d+f?_ASAP7_75t_[A-Z]+$} [[$driver_inst getMaster] getName]]} {
            break
          }
          lappend chain $driver_inst
          dict set below [$driver_inst getName] $name 1
          set net [[$driver_inst findITerm A] getNet]
        }
        dict set chains $name $chain
      }
      set sized [dict create]
      for {set sweep 1} {$sweep <= 2} {incr sweep} {
        for {set level 0} {$level < $resize_levels} {incr level} {
          foreach name $names {
            set driver_inst [lindex [dict get $chains $name] $level]
            if {$driver_inst eq "" || [dict exists $sized $sweep [$driver_inst getName]]} {
              continue
            }
            dict set sized $sweep [$driver_inst getName] 1
            # Every sink of the buffer's output must be a block's clock pin or a buffer of the chains
            set output [[$driver_inst findITerm Y] getNet]
            set only_blocks 1
            foreach iterm [$output getITerms] {
              set sink [$iterm getInst]
              if {$sink eq $driver_inst} {
                continue
              }
              if {[[$sink getMaster] getName] ne $::env(ECO_COLUMN_BLOCK) && ![dict exists $below [$sink getName]]} {
                set only_blocks 0
              }
            }
            if {!$only_blocks} {
              continue
            }
            set blocks [lsort [dict keys [dict get $below [$driver_inst getName]]]]
            set before 0.0
            foreach other $blocks {
              set before [expr {max($before, [eco_column_score [dict get $offsets $other]])}]
            }
            if {$before <= $column_tolerance} {
              continue
            }
            set original [$driver_inst getMaster]
            set best $original
            set best_score $before
            set best_offsets ""
            foreach master [eco_clock_buffer_masters $original] {
              if {[$master getName] eq [$original getName]} {
                continue
              }
              $driver_inst swapMaster $master
              # Every block is read: a buffer's input load moves its siblings' pins too (engine 4 by
              # 0.4 ps when engine 0's tap buffer was sized on T12)
              set trial [eco_column_offsets $columns $block_tables $clock $names]
              set after 0.0
              set texts {}
              set too_slow 0
              foreach other $blocks {
                set after [expr {max($after, [eco_column_score [dict get $trial $other]])}]
                lappend texts "$other [eco_column_text [dict get $trial $other]]"
                set other_pin [get_pins "[lindex [dict get $columns $other] 1]/$clock"]
                if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne "" && \
                    [get_property $other_pin slew_max_rise] > $::env(ECO_CLOCK_SLEW)} {
                  set too_slow 1
                }
              }
              # A block that is not below the buffer may not be pushed beyond the tolerance
              set harmed 0
              foreach other $names {
                if {$other in $blocks} {
                  continue
                }
                set old_score [eco_column_score [dict get $offsets $other]]
                if {[eco_column_score [dict get $trial $other]] > max($column_tolerance, $old_score + 0.5)} {
                  set harmed 1
                }
              }
              puts [format "eco: %s (level %d) as %s: %s%s%s" [$driver_inst getName] $level [$master getName] \
                [join $texts "; "] [expr {$too_slow ? " (pin slew over ECO_CLOCK_SLEW)" : ""}] \
                [expr {$harmed ? " (another column pushed beyond the tolerance)" : ""}]]
              if {!$too_slow && !$harmed && $after < $best_score - 0.2} {
                set best $master
                set best_score $after
                set best_offsets $trial
              }
            }
            $driver_inst swapMaster $best
            if {$best ne $original} {
              incr resized_drivers
              dict for {other value} $best_offsets {
                dict set offsets $other $value
              }
              puts [format "eco: %s sized from %s to %s: worst column %.1f ps, was %.1f ps" [$driver_inst getName] \
                [$original getName] [$best getName] $best_score $before]
            }
          }
        }
      }
      # Read every column again on the sized tree
      set offsets [eco_column_offsets $columns $block_tables $clock $names]
    }
    # An early column: delay whole leaves that hold its registers, one at a time. A column stage
    # serves two engines, and leaves hold registers of up to five (T12), so a leaf is tried when one
    # of the blocks whose column registers it holds is early and beyond half the tolerance, and kept
    # when the worse of those blocks' worse corners comes down (on T12's first run of this step,
    # which tried a leaf only when every such block was early, engine 4 stopped at -7.7 ps at FF
    # with its leaves used up). A leaf with a port-group register, or
    # whose driver already has an ECO buffer in front, is left. Leaves with the most column
    # registers come first; the trials stop after ECO_COLUMN_LEAVES leaves (default 300; T12's
    # layout after its third round took 100 trials, about 1 s each, to bring its eight columns from
    # -13.7 ps to within -7.1 and +6.3 ps at both corners, with 72 leaves kept).
    set port_group [dict create]
    foreach name $port_names {
      dict set port_group $name 1
    }
    set leaf_blocks [dict create]
    set leaf_count [dict create]
    set leaf_barred [dict create]
    dict for {name entry} $registers {
      set key [[lindex $entry 1] getName]
      if {![dict exists $leaves $key]} {
        continue
      }
      if {[dict exists $port_group $name]} {
        dict set leaf_barred $key 1
      }
      if {[dict exists $owner $name]} {
        foreach whose [dict get $owner $name] {
          dict set leaf_blocks $key $whose 1
        }
        dict incr leaf_count $key
      }
    }
    set candidates {}
    dict for {key blocks} $leaf_blocks {
      if {[dict exists $leaf_barred $key]} {
        continue
      }
      set driver [eco_driver [lindex [dict get $leaves $key] 0]]
      set input_net [[[$driver getInst] findITerm A] getNet]
      if {$input_net eq "NULL" || [string match clkeco_* [$input_net getName]]} {
        continue
      }
      lappend candidates [list $key [dict get $leaf_count $key] [dict keys $blocks]]
    }
    set trial_limit [expr {[info exists ::env(ECO_COLUMN_LEAVES)] ? $::env(ECO_COLUMN_LEAVES) : 300}]
    set trials 0
    set undone 0
    foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
      lassign $candidate key count blocks
      set wanted 0
      set before 0.0
      foreach name $blocks {
        set current [dict get $offsets $name]
        if {[eco_column_score $current] > $column_tolerance / 2.0 && [eco_column_mean $current] < 0} {
          set wanted 1
        }
        set before [expr {max($before, [eco_column_score $current])}]
      }
      if {!$wanted} {
        continue
      }
      if {$trials >= $trial_limit} {
        puts "eco: column step stopped after $trial_limit leaf trials (ECO_COLUMN_LEAVES)"
        break
      }
      incr trials
      set buffer [eco_leaf_delay $block $clock_master [lindex [dict get $leaves $key] 0]]
      est::estimate_parasitic_net [sta::find_net [[[$buffer findITerm A] getNet] getName]]
      est::estimate_parasitic_net [sta::find_net [[[$buffer findITerm Y] getNet] getName]]
      set trial [eco_column_offsets $columns $block_tables $clock $blocks]
      set after 0.0
      set texts {}
      foreach name $blocks {
        set after [expr {max($after, [eco_column_score [dict get $trial $name]])}]
        lappend texts "$name [eco_column_text [dict get $trial $name]]"
      }
      set kept [expr {$after < $before - 0.1}]
      puts [format "eco: leaf %s (%d column registers) delayed: %s; %s" $key $count [join $texts "; "] \
        [expr {$kept ? "kept" : "taken out"}]]
      if {$kept} {
        incr leaf_buffers
        dict for {name value} $trial {
          dict set offsets $name $value
        }
      } else {
        eco_clock_buffer_undo $block $buffer
        incr undone
      }
    }
    foreach name $names {
      puts [format "eco: %s column: %s, now %s" $name [eco_column_text [dict get $start_offsets $name]] \
        [eco_column_text [dict get $offsets $name]]]
    }
    puts [format "eco: column step: %d clock pins buffered, %d clock buffers sized, %d leaves delayed (%d leaf trials taken out)" \
      $pin_buffers $resized_drivers $leaf_buffers $undone]
    eco_read_constraints
    eco_refresh $spef $::eco_clock_nets
  }

  report_eco "pass $pass clock"

  # Size up the drivers of pins over the slew limit
  # repair_design judges a net by its own placement estimate, which read T9's long nets into the
  # engines (56 fF of routed wire, 331 ps at the driver) as within the limit. Their drivers step up
  # to the next stronger cell of their family, timed on the routed parasitics, until the pin keeps
  # the slew margin. Flip-flops, clock gates and latches keep their cells. The steps go on until no
  # driver can step up: on T15 the input buffers of apb_pwdata[18] to [30], at the die's south edge,
  # drive 140 um of wire over engine 7 to the APB registers, and four steps (BUFx2 to BUFx5) left
  # 326.8 ps there. What sizing leaves goes to the repeater step below.
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set slow_pins [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit]} {
      error "eco: unread slew report line: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      error "eco: no pin $name from the slew report"
    }
    dict set slow_pins $name [list $pin $limit]
  }
  set sized 0
  for {set step 1} {1} {incr step} {
    set swapped {}
    dict for {name entry} $slow_pins {
      lassign $entry pin limit
      if {[get_property $pin slew_max] <= $limit * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      set driver [eco_driver $net]
      if {$driver eq "" || [$driver getInst] in $swapped} {
        continue
      }
      set master [[$driver getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL)} [$master getName]]} {
        continue
      }
      set stronger [eco_stronger $master]
      if {$stronger ne ""} {
        [$driver getInst] swapMaster $stronger
        lappend swapped [$driver getInst]
      }
    }
    puts "eco: slew step $step, [llength $swapped] drivers one size up"
    if {[llength $swapped] == 0} {
      break
    }
    incr sized [llength $swapped]
    eco_refresh $spef $::eco_clock_nets
  }

  # Split long nets that stay slow at the strongest driver
  # The wire, not the driver, then sets the slew. A pin still over the margin whose driver is at
  # least ECO_REPEATER_REACH um away gets a repeater (ECO_REPEATER_CELL) halfway to it, moved out of
  # any macro that the halfway point falls in, and the pin hangs on the repeater. Both halves are
  # timed on placement estimates until the pass is routed and extracted. BUFx4 at 60 um serve
  # both levels unless set (an empty ECO_REPEATER_CELL turns the step off).
  if {![info exists ::env(ECO_REPEATER_CELL)]} {
    set ::env(ECO_REPEATER_CELL) BUFx4_ASAP7_75t_L
  }
  if {![info exists ::env(ECO_REPEATER_REACH)]} {
    set ::env(ECO_REPEATER_REACH) 60
  }
  set repeaters 0
  if {$::env(ECO_REPEATER_CELL) ne ""} {
    set repeater_reach [expr {$::env(ECO_REPEATER_REACH) * $micron}]
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
      }
    }
    set split_loads [dict create]
    dict for {name entry} $slow_pins {
      lassign $entry pin limit
      if {[get_property $pin slew_max] <= $limit * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      set driver [eco_driver $net]
      if {$driver eq "" || [$net getSigType] ne "SIGNAL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lassign [$driver getAvgXY] found driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) < $repeater_reach} {
        continue
      }
      dict lappend split_loads [$net getName] [list $pin $x $y $driver_x $driver_y]
    }
    dict for {net_name loads} $split_loads {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign $load pin x y driver_x driver_y
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {($sum_x / [llength $loads] + $driver_x) / 2}]
      set y [expr {($sum_y / [llength $loads] + $driver_y) / 2}]
      foreach box $macros {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set margin [expr {2 * $micron}]
          set moves [list [list [expr {[$box xMin] - $margin}] $y] [list [expr {[$box xMax] + $margin}] $y] \
            [list $x [expr {[$box yMin] - $margin}]] [list $x [expr {[$box yMax] + $margin}]]]
          set best ""
          foreach move $moves {
            set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $move
              set best_distance $distance
            }
          }
          lassign $best x y
          break
        }
      }
      set name ecoslew_$::eco_clock_count
      incr ::eco_clock_count
      insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) -net $net_name -load_pins $pins \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -buffer_name $name -net_name ${name}_net
      set net [$block findNet $net_name]
      foreach repeater_iterm [$net getITerms] {
        if {[string match ${name}* [[$repeater_iterm getInst] getName]]} {
          # (eco_refresh estimates these nets from here on)
          lappend ::eco_clock_nets $net [[[$repeater_iterm getInst] findITerm Y] getNet]
          puts [format "eco: repeater %s at (%.1f, %.1f) um on %s for %d pins" [[$repeater_iterm getInst] getName] \
            [expr {double($x) / $micron}] [expr {double($y) / $micron}] $net_name [llength $pins]]
        }
      }
      incr repeaters
    }
    if {$repeaters > 0} {
      eco_refresh $spef $::eco_clock_nets
    }
  }
  puts "eco: $repeaters repeaters on slow long nets"
  report_eco "pass $pass sized"

  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  # Hold at the input ports against the mean clock arrival of the whole block
  # The constraints count each input's budget from a register picked near the mean arrival of the
  # registers that the session sees; here those are the top's own, while flat timing sees the
  # engines' registers too and picks an earlier one (T12 after its seventh round: 533.2 ps at SS
  # against 557.1 ps, so m_axi_wready to m_axi_wlast read -9.7 ps flat and +14.2 ps in sign-off,
  # runs/flat-timing.rst). With ECO_INPUT_HOLD_SHIFT (ps) set, the hold repair runs with the
  # minimum input delay of the ports ECO_INPUT_HOLD_PORTS moved that much earlier, so that those
  # inputs meet hold from the earlier reference too; the constraints are read again after it.
  if {[eco_input_hold_shifted]} {
    set shifted [eco_shift_input_hold]
    puts [format "eco: %d input ports repaired for hold with their minimum input delay %.1f ps earlier" \
      [llength $shifted] $::env(ECO_INPUT_HOLD_SHIFT)]
    report_checks -path_delay min -from $shifted -format end -group_path_count 10
    log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    report_checks -path_delay min -from $shifted -format end -group_path_count 10
    eco_read_constraints
  } else {
    log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  report_eco "pass $pass repaired"

  # Trunk nets routed at double width break M4.W.3 (no vertical M4 wire an even multiple of the
  # minimum width). They get a rule of double spacing alone, and a reconnected driver marks them for
  # the global router, which takes out their wires. This comes after the repairs, which would
  # otherwise time the clock through unrouted trunk nets.
  set widened {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "rwe_trunk"} {
      continue
    }
    foreach name {M2 M3 M4 M5 M6 M7} {
      set layer [[ord::get_db_tech] findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
        lappend widened $net
        break
      }
    }
  }
  if {[llength $widened] > 0} {
    create_ndr -name rwe_trunk_spacing -spacing {M2:M7 *2}
    foreach net $widened {
      assign_ndr -ndr rwe_trunk_spacing -net [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          $iterm disconnect
          [$inst findITerm $pin] connect $net
        }
      }
    }
  }
  puts "eco: [llength $widened] trunk nets from double width to double spacing"

  # Legalise new and resized cells only
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed
    }
  }
  puts "eco: $changed new or resized cells, [llength $locked] locked"
  # A new cell that legalisation packs against a kept one can take the pin access of its neighbour
  # (T11: DRT-1231 on two untouched flip-flops). ECO_CELL_PADDING sites stay free on each side of
  # every new or resized cell while it is legalised.
  set padding [expr {[info exists ::env(ECO_CELL_PADDING)] ? $::env(ECO_CELL_PADDING) : 0}]
  set padded {}
  if {$padding > 0} {
    # The placer's own call, on database instances (the names hold escaped brackets)
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dpl::set_padding_inst $inst $padding $padding
        lappend padded $inst
      }
    }
    puts "eco: $padding sites of padding on each side of [llength $padded] cells"
  }
  log_cmd detailed_placement
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the touched nets globally; their detailed wires are removed
  # Overflow is allowed, or the router would tear up every net through a crowded cell.
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$pass.rpt
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  puts "eco: [llength $unrouted] nets to route: [lrange $unrouted 0 49]"

  # Drop the non-default rule of nets whose wires stay as routed
  # A router run on a routed layout reads the kept wires of rule nets (the clock tree's upper levels
  # and the trunk, double spacing) as breaking their rule where they come down to the pins beside
  # the supply rails: on T11's own layout, untouched, its first iteration found 73 spacing
  # violations on M1 and M2, and none once the rules were dropped. T10's and T11's ECO routing
  # stopped at such violations. The kept wires keep the spacing that the flow gave them; nets that
  # are routed again here keep their rule. ECO_KEPT_NDR=drop turns this on.
  if {[info exists ::env(ECO_KEPT_NDR)] && $::env(ECO_KEPT_NDR) eq "drop"} {
    set dropped {}
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        $net setNonDefaultRule NULL
        lappend dropped [$net getName]
      }
    }
    set kept 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        incr kept
      }
    }
    puts "eco: rule dropped on [llength $dropped] routed nets, kept on $kept nets to route: $dropped"
  }

  # Take out kept wires cut at a pin of their own net
  # A cut of an earlier router run that lies on a pin can stop a worker of this run with DRT-1231
  # (rounds 7 and 9, both from T12's flow layout, stopped their first attempt on
  # status_copy[83]/SE). The wires of such nets are taken out, so that the first attempt routes them
  # with the rest. On T12's flow layout that is 8 nets. Re-encoding the cut end as an extended one
  # also let the first iteration through, but it edits kept geometry and leaves the router only the
  # wire's other ends on the pin to find it by.
  # ECO_PIN_CUTS=drop turns this on; the engine's ECO has never stopped there and keeps its layout.
  set cuts {}
  set truncated 0
  if {[info exists ::env(ECO_PIN_CUTS)] && $::env(ECO_PIN_CUTS) eq "drop"} {
    lassign [eco_pin_cuts $block] truncated cuts
  }
  set cut_nets [dict create]
  foreach cut $cuts {
    lassign $cut net pin layer x y
    dict lappend cut_nets [$net getName] [format "%s %s (%.3f, %.3f)" $pin $layer \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[info exists ::env(ECO_PIN_CUTS)] && $::env(ECO_PIN_CUTS) eq "drop"} {
    puts "eco: $truncated truncated wire ends read, [llength $cuts] cuts at a pin of their own net;\
      wires of [dict size $cut_nets] nets taken out"
  }
  dict for {name places} $cut_nets {
    puts "eco:   $name cut at [join [lsort -unique $places] {, }]"
  }

  # Route them in detail
  # The router keeps every net that still has wires as it is, and routes the rest.
  # A pin that legalisation has crowded can lose its access point (DRT-1231) on a net that was not
  # touched. Its net's wires are then taken out too, and the router runs again.
  set_thread_count $::env(ECO_ROUTE_THREADS)
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$pass.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_eco_$pass.log -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
      -verbose 1} message]} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set handle [open $log_file]
    set text [read $handle]
    close $handle
    set cleared 0
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {$cleared == 0} {
      error "eco: DRT-1231 with no pin left to clear"
    }
    set failed [expr {$attempt == 1 ? "first routing attempt" : "routing attempt $attempt"}]
    puts "eco: $failed failed with DRT-1231 (pin without access point); wires of $cleared more nets\
      taken out, routing again"
  }
  # Reroute the signal nets that the router's report names, twice at most
  # Each router run stops after ECO_ROUTE_ITERATIONS iterations: T10's count stood still from the
  # fourth to the 64th.
  # T10's first ECO stopped at 214 violations over 60 iterations, shorts and spacing beside the
  # keep-out's south edge between rerouted nets and the supply straps. Wires that the router
  # cannot mend are taken out and the nets routed afresh.
  for {set retry 1} {[detailed_route_num_drvs] > 0 && $retry <= 2} {incr retry} {
    set report $::env(REPORTS_DIR)/5_4_eco_drc_$pass.rpt
    set handle [open $report]
    set text [read $handle]
    close $handle
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      if {[string map {"\\" ""} $name] ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
    set nets [dict create]
    foreach name $names {
      set net [$block findNet [string map {"\\" ""} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    # The signal and clock nets of every cell within ECO_RIP_RADIUS of a violation go too
    # T11's second round stood at 30 shorts between its new hold buffers' nets and kept nets in the
    # rows beside them, and each reroute of the 51 named nets came back to the same 30: the kept
    # wires around them left those nets no other way. The router repeats itself exactly on the same
    # input (T12: the second retry took out the same 301 nets as the first, and its first iteration
    # ended at the same 251 violations), so each retry widens the radius, and clock leaf nets without
    # a rule beside the violations go too (T12: 19 of the 25 left were shorts with one).
    set radius [expr {[info exists ::env(ECO_RIP_RADIUS)] ? $retry * $::env(ECO_RIP_RADIUS) * $micron : 0}]
    set beside 0
    if {$radius > 0} {
      set boxes {}
      foreach {match x0 y0 x1 y1} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list [expr {$x0 * $micron - $radius}] [expr {$y0 * $micron - $radius}] \
          [expr {$x1 * $micron + $radius}] [expr {$y1 * $micron + $radius}]]
      }
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
          lassign $area ax0 ay0 ax1 ay1
          if {[$box xMax] >= $ax0 && [$box xMin] <= $ax1 && [$box yMax] >= $ay0 && [$box yMin] <= $ay1} {
            foreach iterm [$inst getITerms] {
              set net [$iterm getNet]
              if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]
                  && [$net getNonDefaultRule] eq "NULL" && ![dict exists $nets [$net getName]]} {
                dict set nets [$net getName] $net
                incr beside
              }
            }
            break
          }
        }
      }
    }
    set cleared 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: retry $retry, [detailed_route_num_drvs] violations, wires of $cleared nets taken out\
      ([llength $names] named, $beside more beside the violations)"
    if {$cleared == 0} {
      break
    }
    log_cmd detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze_eco_$pass.log \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  }
  set violations [detailed_route_num_drvs]
  puts "eco: $violations routing violations"
  if {$violations > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
    error "ECO routing left $violations violations (database in 5_4_eco_failed.odb)"
  }
  if {![design_is_routed]} {
    error "ECO routing left unrouted nets"
  }
  set_thread_count [expr {min($::env(NUM_CORES), 4)}]

  # Fill and connect the supplies
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

  # Extract the routed result in a session of its own
  # Extraction in this session would re-encode every wire and drop the router's patch shapes
  # before a further pass could route.
  set spef $::env(RESULTS_DIR)/5_4_eco_$pass.spef
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/5_route.odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads 4 -exit $::env(PROJECT_DIR)/flow/common/eco_extract.tcl \
    >@ stdout 2>@ stderr
  eco_check_spef $block $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_eco "pass $pass extracted"

  # Keep the pass's result for a run that resumes
  if {[info exists ::env(ECO_INPUTS_DIGEST)]} {
    file copy -force $::env(RESULTS_DIR)/5_route.odb $checkpoint.odb
    file copy -force $spef $checkpoint.spef
    set handle [open $checkpoint.txt.new w]
    puts $handle $::env(ECO_INPUTS_DIGEST)
    puts $handle $pass
    close $handle
    file rename -force $checkpoint.txt.new $checkpoint.txt
    puts "eco: pass $pass kept in $checkpoint.odb"
  }

  # Another pass while the extraction still shows misses
  if {![eco_another_pass $pass $clock $reach]} {
    break
  }
}
file copy -force $spef $::env(RESULTS_DIR)/5_4_eco.spef
