# Engine pin placement

# Every signal pin sits on the spine-facing (bottom) edge, grouped by interface from west to east in
# the order of the data flow: stream in, control, index out, drain out.
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Shares of the edge follow the pin counts: about 215 stream, 60 control, 130 index and 270 drain
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc span {from to} {
  upvar width width
  return "bottom:[format %.2f [expr {$from * $width}]]-[format %.2f [expr {$to * $width}]]"
}
set_io_pin_constraint -region [span 0.02 0.34] -pin_names [ports_matching {st_* engine_id* rst_n ctl_*}]
set_io_pin_constraint -region [span 0.34 0.48] -pin_names [ports_matching {al_* sts_* bist_* scan_* ix_rd ix_addr*}]
set_io_pin_constraint -region [span 0.49 0.51] -pin_names [ports_matching {clk}]
set_io_pin_constraint -region [span 0.52 0.66] -pin_names [ports_matching {ix_valid ix_data*}]
set_io_pin_constraint -region [span 0.66 0.98] -pin_names [ports_matching {dr_*}]
