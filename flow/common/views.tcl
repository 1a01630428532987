# Partition timing views by input slew

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count [expr {min($::env(NUM_CORES), 4)}]
set corner $::env(VIEW_CORNER)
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

# Write one view for each slew at the data inputs
# write_timing_model gives every setup and hold arc one value, taken at the slew that the
# constraints give the input. Without a driving cell that slew is zero, and a top that drives the
# pin with 336 ps then reads a setup arc 112 ps short. The views at the kit's constraint slews are
# merged into one view whose arcs follow the slew.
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
set slews {5 10 20 40 80 160 320 640}
set folder $::env(RESULTS_DIR)/views_$corner
file mkdir $folder
set parts {}
foreach slew $slews {
  set_input_transition $slew $data_inputs
  set file $folder/$::env(DESIGN_NAME)_${corner}_$slew.lib
  write_timing_model -scene $corner $file
  lappend parts $slew=$file
  puts "views: $corner, $slew ps at [llength $data_inputs] data inputs, $file"
}

# Merge them, with the kit's slew limit on every pin
set key "[string toupper $corner]_LIB_FILES"
set target $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
exec python3 $::env(PROJECT_DIR)/scripts/view_slews.py --out $target --kit {*}$::env($key) -- {*}$parts >@ stdout 2>@ stderr
puts "views: wrote $target"
