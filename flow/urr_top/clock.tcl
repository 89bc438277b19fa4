# urr_top clock trees and timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl

set_clock_wire_model
set_upper_layer_rc
estimate_parasitics -placement
record_stage 4_0_placed

# Trees
# The slices' views carry their own insertion delay, so the builder delays
# the spine and west-region leaves to match it.
# Clusters of up to 24 sinks within 30 um, and only strong buffers, keep the
# tree shallow: the builder's defaults made it 12 levels deep, with the
# spine's registers 130 ps apart and the latest past 700 ps. Clusters 50 um
# across in the narrow west region gave 97 ps of slew at the slow corner,
# against sign-off's 60 ps at the typical one.
clock_tree_synthesis -apply_ndr none -max_skew 60 -max_slew 50 -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
report_clock_latency -digits 1

# Trunk nets
# Every clock net that drives further clock buffers gets double width and
# spacing on M6 and M7.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
      break
    }
  }
}
puts "clock trunk nets: $trunks"

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
record_stage 4_1_tree [clock_figures]

# Port registers
# Port budgets count from the mean clock arrival, so a port register that the
# tree clocks early loses that much of its port path. The formatter's output
# registers and the ingress clock gates sit where the tree arrives about 100
# ps before the mean. Buffers in front of their clock pins, one round at a
# time, bring every port register to within 20 ps of it.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\((core_clk|mgmt_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

proc port_register_clock_pins {} {
  set cells {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 5000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      lappend cells [get_cells -of_objects $start]
    }
  }
  set pins [dict create]
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

set port_pins [port_register_clock_pins]
for {set round 0} {$round < 4} {incr round} {
  set means [dict create core_clk [mean_clock_arrival core_clk slow] mgmt_clk [mean_clock_arrival mgmt_clk slow]]
  set early_pins [dict create]
  foreach pin $port_pins {
    lassign [clock_arrival $pin] clock arrival
    if {$clock ne {} && $arrival < [dict get $means $clock] - 20.0} {
      dict lappend early_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts "port registers, round $round: [llength [concat {*}[dict values $early_pins]]] clock pins early on [dict size $early_pins] nets"
  if {[dict size $early_pins] == 0} {
    break
  }
  set index 0
  dict for {net pins} $early_pins {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $pins \
      -buffer_name port_clock_delay_${round}_$index -net_name port_clock_${round}_$index
    incr index
  }
  estimate_parasitics -placement
}

read_constraints func
estimate_parasitics -placement
record_stage 4_2_ports [clock_figures]


# Repair
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
estimate_parasitics -placement
record_stage 4_cts [clock_figures]

report_clock_skew -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

save_stage 4_cts
