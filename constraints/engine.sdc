# Engine partition constraints

# Pick the mode: a mode file sets sdc_mode, else sign-off's SIGNOFF_MODE, else the flow's own
if {![info exists sdc_mode]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  } else {
    set sdc_mode flow
  }
}
source /opt/signoff/sdc.tcl

# Clock
set scan_modes {shift capture}
if {$sdc_mode in $scan_modes} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates: 5% on cells and nets, 10% on the SRAMs, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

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
# The partition's timing views are written from the flow's constraints, which leave out the driving
# cell: a view would otherwise count it into every arc.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set_load 5 [all_outputs]
if {$sdc_mode ne "flow"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets, from the top's column stages
# Each engine port meets a column-stage register of the top, so the 1 ns path is split in halves.
set outside [at_mean_arrival clk]
if {$sdc_mode in $scan_modes} {
  set port_delay 4000
} else {
  set port_delay 500
}
set_input_delay {*}$outside -max $port_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan ports: the specification's 4 ns in every mode
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]

# The sign-off modes hold scan_mode and scan_en constant and time the scan ports in shift at 10 ns.
# The flow runs at 1 ns, so it leaves the setup of these paths to those modes and repairs their hold.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_mode scan_en scan_in*}]
  set_false_path -setup -to [get_ports scan_out*]
}
