# urr_top constraints, in ps and fF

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
  error "urr_top.sdc: unknown mode '$mode', expected func or shift"
}

# clocks
set core_period [dict get {func 740 shift 10000} $mode]
set mgmt_period [dict get {func 4000 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk mgmt_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mgmt_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the slices have a typical view only, so in flat timing
# their cells carry 10% each way in place of the 5% of the cell views.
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
# Timing views are written with port_drivers 0, because the driver's delay
# would otherwise be counted into every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

if {$mode eq "func"} {
  set event_budget 300
  set report_budget 370
  set register_budget 2000

  # The layout flow times both corners in one session, where the reference
  # register suits both. Sign-off times one corner at a time and takes one
  # whose late arrival lies up to 56 ps later at the slow corner, and whose
  # early arrival lies about 10 ps earlier at the fast one, so the flow asks
  # that much more of the core ports' setup and hold.
  set port_hold 0
  if {[info exists flow_port_margin]} {
    set event_budget [expr {$event_budget + $flow_port_margin}]
    set report_budget [expr {$report_budget + $flow_port_margin}]
    # The routed repair aims 12 ps above zero for hold, 7 ps more than in
    # 1.x, so the ports ask 7 ps less here and keep 1.x's total. With both,
    # hold buffers on the event inputs took 120 ps of their setup.
    set port_hold [expr {-$flow_port_margin / 4.0 + 7.0}]
  }
} else {
  # every port has half the shift period
  set port_hold 0
  set event_budget 5000
  set report_budget 5000
  set register_budget 5000
}

# event streams
set event_inputs [get_ports {ul_evt_valid ul_evt_data[*] dl_evt_valid dl_evt_data[*]}]
set_input_delay {*}$core_outside -max $event_budget $event_inputs
set_input_delay {*}$core_outside -min $port_hold $event_inputs
set_output_delay {*}$core_outside -max $event_budget [get_ports {ul_evt_ready dl_evt_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {ul_evt_ready dl_evt_ready}]

# report stream
set report_outputs [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast rpt_tuser}]
set_input_delay {*}$core_outside -max $report_budget [get_ports rpt_tready]
set_input_delay {*}$core_outside -min $port_hold [get_ports rpt_tready]
set_output_delay {*}$core_outside -max $report_budget $report_outputs
set_output_delay {*}$core_outside -min 0 $report_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$mgmt_outside -max $register_budget $register_inputs
set_input_delay {*}$mgmt_outside -min 0 $register_inputs
set_output_delay {*}$mgmt_outside -max $register_budget $register_outputs
set_output_delay {*}$mgmt_outside -min 0 $register_outputs

# scan chains
# Chains 0 to 7 run on core_clk and chain 8 on mgmt_clk.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set mgmt_scan [get_ports {scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set mgmt_scan_out [get_ports {scan_out[8]}]
if {$scan_en_free} {
  lappend core_scan {*}[get_ports scan_en]
}
# The flow's margin covers the same difference of reference registers at the
# chains' first links as at the core ports in func.
set scan_hold 0
if {[info exists flow_port_margin]} {
  set scan_hold [expr {-$flow_port_margin / 4.0 + 7.0}]
}
set_input_delay {*}$core_outside -max $report_budget $core_scan
set_input_delay {*}$core_outside -min $scan_hold $core_scan
set_input_delay {*}$mgmt_outside -max $register_budget $mgmt_scan
set_input_delay {*}$mgmt_outside -min 0 $mgmt_scan
set_output_delay {*}$core_outside -max $report_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$mgmt_outside -max $register_budget $mgmt_scan_out
set_output_delay {*}$mgmt_outside -min 0 $mgmt_scan_out

if {$mode eq "func" && !$scan_en_free} {
  # In func mode scan_en is 0, so no register captures its scan input and
  # scan_out carries no function; the chains cross up to 600 um of the strip
  # and are timed in shift mode alone. The equivalence proof with scan_en
  # held at 0 shows that scan_in reaches no register in this mode.
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
} elseif {$mode eq "func"} {
  # With scan_en free the layout flow repairs hold on the scan ports at the
  # core period, which covers shift. Their setup belongs to the shift period
  # and is not judged at 740 ps, and scan_en is steady in func mode.
  set_false_path -setup -from [get_ports {scan_in[*] scan_en}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# asynchronous resets
# core_rst_n and mgmt_rst_n are asynchronous. Each reaches only the
# asynchronous clears of its domain's reset synchronizer (u_core_reset.u_sync,
# u_mgmt_reset_sync), whose output falls with it; through that output the fall
# reaches every register that the reset clears (in the core through the reset
# pipelines' output gates, in mgmt directly), which resets on the next edge.
# The slices' pipelines are not gated: the fall reaches their stages, and the
# slices reset an edge later from the last stage.
# The bound of one core period, on the clears' recovery and on those paths
# through the clear-to-output arcs (which the timer follows only when told
# to), makes that edge the first or second one after the fall in either
# domain. The rise is not timed against any edge (no hold or removal check):
# it reaches only the clears, meta_q may go metastable and has a cycle to
# settle, and sync_q takes the still-low meta_q, so the release leaves the
# synchronizer on a clock edge.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 740 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# The core reset synchronizer's output crosses the whole strip to the reset
# pipelines and their output gates. Its only clocked change is the release,
# which comes while every pipeline is empty and the stretched reset is low,
# so a rise up to three cycles late changes no register (formal proof: make
# reset-release-proof). Those paths get four cycles. The stretch counter
# starts on the rise and keeps one.
set reset_release [get_cells *u_core_reset.u_sync.sync_q*]
set reset_stretch [get_cells {*u_core_reset.stretch_count* *u_core_reset.reset_n_q*}]
set_multicycle_path 4 -setup -from $reset_release
set_multicycle_path 3 -hold -from $reset_release
set_multicycle_path 1 -setup -from $reset_release -to $reset_stretch
set_multicycle_path 0 -hold -from $reset_release -to $reset_stretch

# clock domain crossings
# core_clk and mgmt_clk are asynchronous. They meet only at the mailbox (its
# request and acknowledge, and the command and response words held stable
# while the request is up) and at the core_ready and core_busy synchronizers,
# so every path between them is bounded by one core period, with no hold check.
set_max_delay 740 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
