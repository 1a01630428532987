# Flow checks on a placed database

# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply. CHECK_DB, CHECK_SDC and CHECK_LIBS come from scripts/check_flow.sh.
read_db $::env(CHECK_DB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

# Constraints: every name in the SDC must match, which OpenSTA reports as a warning only
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_original
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_original $id $message
}
foreach sdc $::env(CHECK_SDC) {
  set ::unmatched {}
  read_sdc $sdc
  verdict [expr {[llength $::unmatched] == 0}] "$sdc: every name matches ([llength $::unmatched] unmatched)"
  foreach message $::unmatched {
    puts "      $message"
  }
}

# Endpoints: with ideal clocks before the tree, every register input and output port is timed
set report [file join [file dirname $::env(CHECK_DB)] check_setup.txt]
set problems [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report]
set handle [open $report]
set text [string trim [read $handle]]
close $handle
puts "      check_setup returned '$problems'"
if {$text ne ""} {
  puts [join [lrange [split $text "\n"] 0 20] "\n"]
}
verdict [expr {$text eq ""}] "check_setup finds no unconstrained endpoint, clock-less register or loop"

# Macros: fixed, inside the core, on the manufacturing grid, overlapping nothing
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] > 0}] "[llength $macros] macros found"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
  verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name is on the manufacturing grid"
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      verdict 0 "$name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin of every instance on its net, and each net one connected grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
verdict [expr {$loose == 0}] "every supply pin is connected ($loose loose)"
foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net} result]}] "check_power_grid -net $net"
}

if {$failures > 0} {
  puts "check_flow: $failures checks failed"
  exit 1
}
puts "check_flow: every check passed"
