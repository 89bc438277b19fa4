# urr_slice constraints, in ps and fF

# mode: func or shift
if {![info exists mode]} {
  if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
  } elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
  } else {
    set mode func
  }
}
if {$mode ni {func shift}} {
  error "urr_slice.sdc: unknown mode '$mode', expected func or shift"
}

# core clock
set core_period [dict get {func 740 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their cells carry 10% each way in
# place of the 5% that the slow and fast cell views carry.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]

# scan enable
set scan_en_free [expr {[info exists scan_en_free] && $scan_en_free}]
if {!$scan_en_free} {
  # Hold scan_en at its mode's value, so that func times the functional
  # paths and shift the chains. A layout flow that repairs both modes at
  # once sets scan_en_free and times scan_en as a port instead.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# drivers and loads
# Views of the hardened slice are written with port_drivers 0, because the
# driver's delay would otherwise be counted into every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# Each port faces a spine register at the slice's column, and the period is
# split evenly at the pin edge between the top's wires and the slice.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [dict get {func 370 shift 5000} $mode]

set inputs [get_ports {rst_n op_valid op_kind[*] op_data[*] scan_in[*]}]
set_input_delay {*}$outside -max $budget $inputs
if {$scan_en_free} {
  set_input_delay {*}$outside -max $budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

set outputs [get_ports {rsp_valid rsp_tag[*] rsp_data[*] init_done scan_out[*]}]
set_output_delay {*}$outside -max $budget $outputs

# Hold sides
# The column registers that take the responses are clocked later than the
# slice's mean arrival, so a response must stay 60 ps past the reference: the
# worst need over the eight positions (50.4 ps), 5 ps for the spread between
# layout runs, rounded to 5 ps. An input changes no earlier than the spine
# register's clock-to-output, which covers its skew, so inputs keep the
# specification's bound of 0.
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min -60 [get_ports {rsp_valid rsp_tag[*] rsp_data[*] init_done}]
set_output_delay {*}$outside -min -10 [get_ports {scan_out[*]}]
