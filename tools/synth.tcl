# gatesyn script for both levels
#   gatesyn tools/synth.tcl TOP OUT_DIR SDC RESETS BLACKBOXES FILES..
# RESETS and BLACKBOXES are quoted lists, empty for none.

lassign $argv top out sdc resets blackboxes
set sources [lrange $argv 5 end]
file mkdir $out

# Every run with the same inputs gives the same netlist, whatever the thread
# count, but the count is pinned so that run times compare too.
set_thread_count 8

# libraries, slow corner
# The first file sets the units (ps and fF). LVT is the main flavor, RVT and
# SLVT may be mixed in. The macros' files come last because they are in ns.
set kit $::env(FLOW_HOME)/platforms/asap7
set flavors {LVT RVT SLVT}
set libraries {}
foreach flavor $flavors {
  lappend libraries \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
}
lappend libraries $kit/lib/NLDM/fakeregfile_128x64.lib $kit/lib/NLDM/fakeram7_64x28.lib
read_liberty $libraries

# The equivalence check reads the same files.
set channel [open $out/libraries.txt w]
puts $channel [join $libraries \n]
close $channel

# technology and cell outlines, for the wire estimate
set lef_flavor [dict create LVT L RVT R SLVT SL]
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef -library $kit/lef/asap7sc7p5t_28_[dict get $lef_flavor $flavor]_1x_220121a.lef
}
read_lef -library [list $kit/lef/fakeregfile_128x64.lef $kit/lef/fakeram7_64x28.lef]
flow_source $kit/setRC.tcl

# cells
# DFFHQx4 and the falling-edge flops have no scan twin, and no scan flop has
# an asynchronous set or clear, so every register maps to an LVT DFFHQNx1 to
# x3, which layout swaps for its SDFH twin. Scan cells and clock gates come
# only from the RTL, latches never. The weakest sizes are barred as in the
# platform's own flow.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
  DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
}

# The reset synchronizers' flops, the only ones with an asynchronous clear,
# take the LVT DFFASRHQNx1 and stay out of the chains. A level without them
# keeps the flop barred, so that its netlist does not change.
if {[lsearch -glob $sources */urr_reset_sync.sv] < 0 && [lsearch -exact $sources urr_reset_sync.sv] < 0} {
  lappend barred DFFASRHQN*
}
set_dont_use $barred

# registers
# Registers keep their names and are neither merged nor dropped when they
# are constant or equal, so that the sign-off check against the RTL can pair
# them. Stored values keep the polarity of the RTL for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# No clock gates are inferred: an inferred gate's test pin would be tied
# low, and every gate's test enable must be scan_en. The RTL's own gates
# behind their wrapper are kept as written.
set_clock_gating -off

# design
if {[llength $resets]} {
  set_reset_inputs $resets
}
set rtl_options [list -top $top]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# constraints of the functional mode
set mode func
read_sdc -read_dir /opt/signoff $sdc

# Synthesis builds every path just in time and gives the spare time to area,
# so it sees a late derate 5% above the layout's to leave layout some room.
set_timing_derate -late 1.10

# Port budgets count from the clock at the port registers, not at the clock
# pin. Without a latency the estimate would put the registers a tree's depth
# behind the ports and give every input that time for free.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -digits 1 > $out/timing.txt
report_checks -path_count 1000 -format end -digits 1 > $out/endpoints.txt
report_cell_usage > $out/cell_usage.txt
report_check_types > $out/electrical.txt

# cell counts
set total 0
set count [dict create flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0]
set by_flavor [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  incr total
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr count macros
    continue
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr count flops
  } elseif {[string match ICG* $master]} {
    dict incr count clock_gates
  } elseif {[string match TIE* $master]} {
    dict incr count ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr count buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr count inverters
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    dict incr by_flavor $flavor
  }
}
set standard [expr {$total - [dict get $count macros]}]
set channel [open $out/cells.txt w]
puts $channel [format "%-14s %s" design $top]
puts $channel [format "%-14s %d" total $total]
puts $channel [format "%-14s %d" logic [expr {$total - [dict get $count buffers] - [dict get $count ties]}]]
dict for {name value} $count {
  puts $channel [format "%-14s %d" $name $value]
}
dict for {flavor value} $by_flavor {
  puts $channel [format "%-14s %d (%.1f%%)" "flavor_$flavor" $value [expr {$standard ? 100.0 * $value / $standard : 0}]]
}

# The layout estimate is the slack to trust; the ideal-clock figure is kept
# beside it because it is more pessimistic on high-fanout nets.
set estimate [open $out/estimate.txt]
set estimate_slack none
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimate_slack
close $estimate
puts $channel [format "%-14s %s" estimate_slack $estimate_slack]
puts $channel [format "%-14s %.1f" ideal_slack [worst_slack -max]]
puts $channel [format "%-14s %.1f" ideal_tns [total_negative_slack -max]]
close $channel
