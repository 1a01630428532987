# Timing of a placed database at the slow corner

# Reads TIMING_DB with the slow libraries and TIMING_SDC, estimates wire parasitics from the
# placement and prints the worst setup paths, with ideal clocks since no tree is built yet.
read_db $::env(TIMING_DB)
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_tns
report_worst_slack -max
report_wns
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
