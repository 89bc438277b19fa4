# urr_top4 power grid: rails and M5/M6 straps outside the slices, M7 straps over
# the whole die onto the slices' M6 pins, and a dense M8/M9 mesh for the bumps

source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and west region
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps
# The offset is taken from the channel between the two columns, where the
# clock tree's middle and the event ports' buffers sit: its first strap pair
# stands just outside the west slice's halo and the next one a pitch later,
# just inside the east slice's, so that every channel row is fed at both
# ends. The eight-slice top's offset put one pair into the halo here and fed
# the rows from one end only, about 5 um away.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set slice_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set slice_edges [lsort -real -unique [concat {*}$slice_boxes]]
set channel_west [lindex $slice_edges 1]
set channel_east [lindex $slice_edges 2]
set halo 2.0
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set room [expr {($channel_east - $halo) - ($channel_west + $halo) - $strap_pitch - $pair_width}]
if {$room < 0.05} {
  error [format "pdn: the channel from %.3f to %.3f um has no room for two strap pairs" $channel_west $channel_east]
}
set first_strap [expr {$channel_west + $halo + $room / 2 + $strap_width / 2}]
set first_strap [expr {round($first_strap / 0.004) * 0.004}]
set strap_offset [expr {fmod($first_strap - $core_x, $strap_pitch)}]
puts [format "pdn: channel %.3f to %.3f um, M5 pairs at %.3f and %.3f um, offset %.3f um" \
  $channel_west $channel_east $first_strap [expr {$first_strap + $strap_pitch}] $strap_offset]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Whole die
# The M7 pitch is a sixteenth of the slice column pitch (172.368 um), so that
# every slice sees the same straps, and the offset puts a VDD and VSS pair
# over the middle of each slice (x = 104.166 um + n x 172.368 um). Sign-off's
# drop analysis draws each slice's current at the middle of its M6 pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 10.773 -offset 5.821

# M8 and M9 carry power only. Both stay within the kit's 2 um maximum width,
# and the M9 pitch divides 50 um, so every bump column lands on a strap.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0

# The default via arrays from M6 up break the cut spacing rules, so the cut
# pitch is given for M6-M7 and M8-M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are the M6 straps; the top's M7 straps land on them.
define_pdn_grid -name slices -macro -cells urr_slice -halo $halo -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Channel rows
# Each rail of a channel row is fed where an M5 strap of its net crosses it.
# The report gives, for every rail in the channel, the distance from each of
# its ends to the nearest via stack and the longest run of rail from any
# point to one, and the stage stops if a rail is fed from one end only.
set block [ord::get_db_block]
proc net_boxes {net_name layer} {
  global block
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set report [open $::env(RESULTS_DIR)/2_pdn_channel_rows.rpt w]
puts $report [format "# channel %.3f to %.3f um: each rail's distances to the nearest via stack in um" $channel_west $channel_east]
puts $report [format "%8s  %-4s %8s %8s %8s %8s %8s" rail_y net x_west x_east west east longest]
set rails 0
set one_ended 0
set longest_run 0.0
set west_dbu [expr {round($channel_west * $dbu)}]
set east_dbu [expr {round($channel_east * $dbu)}]
foreach net {VDD VSS} {
  set straps [net_boxes $net M5]
  foreach rail [lsort -integer -index 1 [net_boxes $net M2]] {
    lassign $rail x1 y1 x2 y2
    if {$x1 < $west_dbu || $x2 > $east_dbu} {
      continue
    }
    set y [expr {($y1 + $y2) / 2}]
    set vias {}
    foreach strap $straps {
      lassign $strap sx1 sy1 sx2 sy2
      set centre [expr {($sx1 + $sx2) / 2}]
      if {$sy1 <= $y && $sy2 >= $y && $centre >= $x1 && $centre <= $x2} {
        lappend vias $centre
      }
    }
    set vias [lsort -integer -unique $vias]
    incr rails
    if {[llength $vias] == 0} {
      error [format "pdn: the %s rail of the channel at y = %.3f um has no via stack" $net [expr {$y / double($dbu)}]]
    }
    set west_gap [expr {([lindex $vias 0] - $x1) / double($dbu)}]
    set east_gap [expr {($x2 - [lindex $vias end]) / double($dbu)}]
    set run [expr {max($west_gap, $east_gap)}]
    for {set i 1} {$i < [llength $vias]} {incr i} {
      set run [expr {max($run, ([lindex $vias $i] - [lindex $vias $i-1]) / 2.0 / $dbu)}]
    }
    if {[llength $vias] < 2} {
      incr one_ended
    }
    set longest_run [expr {max($longest_run, $run)}]
    puts $report [format "%8.3f  %-4s %8.3f %8.3f %8.3f %8.3f %8.3f" [expr {$y / double($dbu)}] $net \
      [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] $west_gap $east_gap $run]
  }
}
close $report
puts [format "pdn: %d channel rails, %d fed at one end only, longest rail run to a via stack %.3f um" \
  $rails $one_ended $longest_run]
if {$rails == 0} {
  error "pdn: no rail found in the channel"
}
if {$one_ended > 0} {
  error "pdn: $one_ended channel rails are fed from one end only"
}

save_stage 2_pdn
