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

set_io_pin_constraint -region bottom:2-45 -pin_names [ports_matching {st_* engine_id* rst_n ctl_*}]
set_io_pin_constraint -region bottom:45-63 -pin_names [ports_matching {al_* sts_* bist_* scan_* ix_rd ix_addr*}]
set_io_pin_constraint -region bottom:64-66 -pin_names [ports_matching {clk}]
set_io_pin_constraint -region bottom:67-86 -pin_names [ports_matching {ix_valid ix_data*}]
set_io_pin_constraint -region bottom:86-128 -pin_names [ports_matching {dr_*}]
