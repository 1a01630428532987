# Partition timing views by input slew

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count [expr {min($::env(NUM_CORES), 4)}]
set corner $::env(VIEW_CORNER)
if {$::env(VIEW_OUTPUT_ARRIVAL) ni {earliest latest}} {
  error "views: VIEW_OUTPUT_ARRIVAL must be earliest or latest"
}
set stem [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
lassign [find_sdc_file $stem.odb] stage sdc_file
load_design $stem.odb [file tail $sdc_file]

# Read the parasitics as the flow's own views do
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  log_cmd read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif {$stage >= 3} {
  log_cmd estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Find the data inputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# Time the checks of every data input as the timing model does, in ps
# margin = clock latency - data delay + hold time, or data delay - clock latency + setup time,
# from an input arrival of zero, worst over the pin's endpoints, for each input edge.
proc check_margins {ports stream slew label} {
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set worst [dict create]
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                          -group_path_count 1 -endpoint_path_count 1] {
        set role [expr {[$path_end min_max] eq "min" ? "hold" : "setup"}]
        set latency [$path_end target_clk_delay]
        set arrival [$path_end data_arrival_time]
        set margin [expr {$role eq "hold" ? $latency - $arrival : $arrival - $latency}]
        set margin [expr {($margin + [$path_end margin]) * 1e12}]
        if {![dict exists $worst $role] || $margin > [dict get $worst $role]} {
          dict set worst $role $margin
        }
      }
      dict for {role margin} $worst {
        puts $stream [format "%s\t%s\t%s\t%s\t%s\t%.5f" $label $slew $name $edge $role $margin]
      }
    }
  }
}

# Write one view for each slew at the data inputs
# write_timing_model gives every setup and hold arc one value, taken at the slew that the
# constraints give the input. Without a driving cell that slew is zero, and a top that drives the
# pin with 336 ps then reads a setup arc 112 ps short. The views at the kit's constraint slews are
# merged into one view whose arcs follow the slew.
# write_timing_model also sets the derates aside, so each check is timed again here with the
# partition's own derates (the top derates only the view's delay arcs, not its checks): flat
# timing read hold across the boundary 11.3 ps worse than the top did on these views without them.
set slews {5 10 20 40 80 160 320 640}
set folder $::env(RESULTS_DIR)/views_$corner
file mkdir $folder
set parts {}
set checks_file $folder/checks.tsv
set checks [open $checks_file w]
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs
foreach slew $slews {
  set_input_transition $slew $data_inputs
  set file $folder/$::env(DESIGN_NAME)_${corner}_$slew.lib
  write_timing_model -scene $corner $file
  lappend parts $slew=$file
  puts "views: $corner, $slew ps at [llength $data_inputs] data inputs, $file"
  check_margins $data_inputs $checks $slew derated
}

# Time the checks at two slews without derates
# These must equal the model's own values, which shows that the margins above are the model's.
unset_timing_derate
foreach slew [list [lindex $slews 0] [lindex $slews end]] {
  set_input_transition $slew $data_inputs
  check_margins $data_inputs $checks $slew nominal
}
close $checks
puts "views: check margins of [llength $data_inputs] data inputs in $checks_file"

# Find the earliest and latest clocked arrival at every output, in ps
# The model's clock-to-output arc is the latest arrival, which the top also reads for hold: at
# sts_entries[4] 230.8 ps against an earliest arrival of 221.2 ps (E16, FF). A view holds one arc
# a pin, so VIEW_OUTPUT_ARRIVAL picks the earliest for the corners where hold binds. Loads and
# input delays are set aside as the model does.
set_load 0 [all_outputs]
unset_input_delay -clock [lindex [all_clocks] 0] $data_inputs
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set outputs_file $folder/outputs.tsv
set outputs [open $outputs_file w]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set found [dict create]
  foreach vertex [[sta::find_pin $name] vertices] {
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
          }
          set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e12}]
          set key [list $clock_edge $edge $side]
          if {![dict exists $found $key]
              || ($side eq "min" && $arrival < [dict get $found $key])
              || ($side eq "max" && $arrival > [dict get $found $key])} {
            dict set found $key $arrival
          }
        }
        $paths finish
      }
    }
  }
  dict for {key arrival} $found {
    puts $outputs [format "%s\t%s\t%s\t%s\t%.5f" $name {*}$key $arrival]
  }
}
close $outputs
puts "views: clocked arrivals of [llength [all_outputs]] outputs in $outputs_file"

# Merge them, with the kit's slew limit on every pin
set key "[string toupper $corner]_LIB_FILES"
set target $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
exec python3 $::env(PROJECT_DIR)/scripts/view_slews.py --out $target --kit {*}$::env($key) \
  --checks $checks_file --outputs $outputs_file --output-arrival $::env(VIEW_OUTPUT_ARRIVAL) \
  -- {*}$parts >@ stdout 2>@ stderr
puts "views: wrote $target"
