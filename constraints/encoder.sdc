# Encoder top-level constraints

# Pick the mode: a mode file sets sdc_mode, else sign-off's SIGNOFF_MODE, else the flow's own
if {![info exists sdc_mode]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  } else {
    set sdc_mode flow
  }
}
source /opt/signoff/sdc.tcl
set scan_modes {shift capture}

# Clocks
if {$sdc_mode in $scan_modes} {
  set clk_period 10000
  set apb_period 10000
} else {
  set clk_period 1000
  set apb_period 5000
}
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_clock -name tck -period $tck_period [get_ports tck]
foreach {name period} [list clk $clk_period apb_clk $apb_period tck $tck_period] {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

# Derates: 5% on cells and nets, 10% on the SRAMs, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Test mode
# scan_mode and scan_en are static in each mode. The flow leaves both free, so that the shift and
# capture paths get hold repair and the nets that scan_mode drives get buffered; a net held constant
# by case analysis is left alone by the repair.
if {$sdc_mode in {func bist}} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set reset_ports [get_ports {rst_n apb_rst_n trst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set pixel_ports [get_ports {cmd_* pix_*}]
set axi_ports [get_ports {m_axi_*}]
set apb_ports {}
foreach port [get_ports {apb_*}] {
  if {[get_name $port] ni {apb_clk apb_rst_n}} {
    lappend apb_ports $port
  }
}
set tap_ports [get_ports {tms tdi tdo}]
set scan_ports [get_ports {scan_*}]

# Port budgets
proc budget {clock delay ports} {
  set outside [at_mean_arrival $clock]
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
if {$sdc_mode in $scan_modes} {
  budget clk 4000 [concat $pixel_ports $axi_ports $scan_ports]
  budget apb_clk 4000 $apb_ports
} else {
  budget clk 400 $pixel_ports
  budget clk 500 $axi_ports
  budget apb_clk 2000 $apb_ports
  budget clk 4000 $scan_ports
}
budget tck 9000 $tap_ports

# The sign-off modes hold scan_mode and scan_en constant and time the scan ports in shift at 10 ns.
# The flow runs at 1 ns, so it leaves the setup of the paths from the scan inputs to those modes and
# repairs their hold. The paths to the scan outputs cross the die from the last engine of a chain,
# so the flow times them as the shift mode does: every scan output is launched by a lockup latch
# that opens on the falling edge, so at the flow's period P an output delay of
# P/2 - 3% P - (S/2 - B - 3% S), for the shift period S and the scan-port budget B, leaves each path
# the slack that the shift mode gives it with the same reference register (-230 ps at 1 ns).
# Left to the shift mode, scan_out[2] missed by 109.9 ps there (run T11).
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_mode scan_en scan_in*}]
  set shift_period 10000
  set shift_budget 4000
  set scan_out_delay [expr {$clk_period / 2.0 - 0.03 * $clk_period \
    - ($shift_period / 2.0 - $shift_budget - 0.03 * $shift_period)}]
  set_output_delay {*}[at_mean_arrival clk] -max $scan_out_delay [get_ports scan_out*]
}

# Asynchronous resets
# Each reset is asserted asynchronously and released through a synchroniser of its own domain.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock domain crossings
# The clocks are asynchronous; every crossing is a synchroniser or qualified held data, bounded by the faster period.
# In shift, clk and apb_clk come from one tester source and the chains cross them through lockup latches, so
# that pair is timed as synchronous there. In capture only one of the two is pulsed in a capture cycle, so
# the pair keeps the asynchronous bound.
set crossings {clk tck tck clk}
if {$sdc_mode ne "shift"} {
  lappend crossings clk apb_clk apb_clk clk
}
foreach {from to} $crossings {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
