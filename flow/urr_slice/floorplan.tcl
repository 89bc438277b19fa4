# urr_slice floorplan: outline, macro row, channels, pins and taps

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set site_width 0.054
set row_height 0.27
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Macros
# A lane's index is table * 4 + copy * 2 + half, so in dictionary order of
# their names every two neighbours are the halves of one table copy.
set regfiles {}
set desc_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend regfiles $inst }
    fakeram7_64x28 { lappend desc_rams $inst }
  }
}
set by_name {}
foreach inst $regfiles {
  lappend by_name [list [$inst getName] $inst]
}
set regfiles {}
foreach pair [lsort -dictionary -index 0 $by_name] {
  lappend regfiles [lindex $pair 1]
}
if {[llength $regfiles] != 12 || [llength $desc_rams] != 2} {
  error "expected 12 fakeregfile_128x64 and 2 fakeram7_64x28, found [llength $regfiles] and [llength $desc_rams]"
}

# Size
# The width is the macro row: six facing pairs, each two macros and a 10 um
# channel between their pin edges, in whole sites. The height gives 62% of the
# core to standard cells and macros, with every flop counted as its scan twin.
set macro_width 8.36
set macro_height 33.6
set core_width [expr {6 * [snap [expr {2 * $macro_width + 10.0}] $site_width]}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.62
set core_height [snap_up [expr {($cell_area + $macro_area) / $utilization / $core_width}] $row_height]
puts [format "slice size: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# Outline
# The bottom and top margins are 2.16 um, a whole number of both rows and
# M4 tracks, so the macros' M4 pins land on tracks.
set margin_x 1.08
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

swap_scan_flops

# Macro row
# Each pair puts its pin edges face to face: the west macro is mirrored (MY)
# so that its pins are on its east edge, the east macro stays R0.
# A regfile pin is a 24 nm square on M4 at the macro's edge, 24 nm from the
# macro's M4 supply bars. Where an M5 track lies 12 nm or less inside that
# edge, or an M3 track 11 nm or less, the router reaches the pins from there
# and cannot keep the spacing to the bars. Every pin edge therefore lies
# halfway between two M5 tracks, with the M3 track inside it 27 nm (west
# macro) or 21 nm (east macro) in. The M3 and M5 tracks repeat every 144 nm,
# so the pair pitch is a multiple of 144 nm and the row is centred in the core
# to the nearest period.
set track_period 0.144
set west_edge_phase 0.036
set east_edge_phase 0.132
set pair_pitch [expr {floor($core_width / 6 / $track_period) * $track_period}]
set channel [expr {floor(($pair_pitch - 2 * $macro_width - $east_edge_phase + $west_edge_phase) \
  / $track_period) * $track_period + $east_edge_phase - $west_edge_phase}]
set row_width [expr {5 * $pair_pitch + 2 * $macro_width + $channel}]
set first_edge [expr {$margin_x + ($core_width - $row_width) / 2 + $macro_width - $west_edge_phase}]
set first_edge [expr {$west_edge_phase + round($first_edge / $track_period) * $track_period}]
puts [format "macro row: pair pitch %.3f um, channel %.3f um, first pin edge at %.3f um" \
  $pair_pitch $channel $first_edge]

set row_y $margin_y
set channels {}
for {set pair 0} {$pair < 6} {incr pair} {
  set west_x [format %.3f [expr {$first_edge - $macro_width + $pair * $pair_pitch}]]
  set east_x [format %.3f [expr {$west_x + $macro_width + $channel}]]
  place_macro -macro_name [[lindex $regfiles [expr {2 * $pair}]] getName] \
    -location [list $west_x $row_y] -orientation MY -exact
  place_macro -macro_name [[lindex $regfiles [expr {2 * $pair + 1}]] getName] \
    -location [list $east_x $row_y] -orientation R0 -exact
  lappend channels [list [expr {$west_x + $macro_width}] $row_y $east_x [expr {$row_y + $macro_height}]]
}

# Descriptor macros
# A facing pair in the middle of the pin edge, flush with the core's top
set desc_width 14.63
set desc_height 6.0
set desc_channel 5.0
set desc_y [expr {floor(($margin_y + $core_height - $desc_height) / 0.048) * 0.048}]
set middle [expr {$die_width / 2}]
place_macro -macro_name [[lindex $desc_rams 0] getName] \
  -location [list [snap [expr {$middle - $desc_channel / 2 - $desc_width}] 0.001] $desc_y] -orientation MY -exact
place_macro -macro_name [[lindex $desc_rams 1] getName] \
  -location [list [snap [expr {$middle + $desc_channel / 2}] 0.001] $desc_y] -orientation R0 -exact

foreach inst [concat $regfiles $desc_rams] {
  $inst setPlacementStatus FIRM
}

# Channel contents
# Only the capture registers and the registers, inverters and clock gates that
# drive a pair's macros may sit in its channel. An exclusive fence holds them
# there and keeps everything else, the adders and forwarding above all, in the
# band toward the pin edge. A partial blockage instead made legalization fail.
proc single_input {inst} {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc port_cells {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      # capture registers, straight or behind their input select
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![$load isInputSignal]} {
          continue
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          lappend cells $inst
          continue
        }
        set next {}
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            foreach far [[$term getNet] getITerms] {
              if {[$far isInputSignal]} {
                lappend next [$far getInst]
              }
            }
          }
        }
        if {[llength $next] == 1 && [string match SDFH* [[[lindex $next 0] getMaster] getName]]} {
          lappend cells $inst [lindex $next 0]
        }
      }
      continue
    }
    # write, read-address and clock drivers, through inverters and buffers
    set inst [driver_of $iterm]
    for {set depth 0} {$inst ne "" && $depth < 3} {incr depth} {
      set name [[$inst getMaster] getName]
      if {[regexp {^(SDFH|ICG)} $name]} {
        lappend cells $inst
        break
      }
      if {![single_input $inst] || [llength [[[$inst findITerm Y] getNet] getITerms]] > 3} {
        break
      }
      lappend cells $inst
      set inst [driver_of [$inst findITerm A]]
    }
  }
  return [lsort -unique $cells]
}

for {set pair 0} {$pair < 6} {incr pair} {
  lassign [lindex $channels $pair] x1 y1 x2 y2
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region channel_$pair]
  set members [lsort -unique [concat [port_cells [lindex $regfiles [expr {2 * $pair}]]] \
    [port_cells [lindex $regfiles [expr {2 * $pair + 1}]]]]]
  foreach inst $members {
    $group addInst $inst
  }
  puts "channel $pair: [llength $members] cells fenced"
}

# Taps
# Every row piece ends in a tap, so the short rows in the channels have taps too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Pins
# Every signal pin is on the north edge, which faces the spine. The clock is
# fixed in the middle, the rest are placed in bus groups.
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
foreach bus {op_data op_kind rsp_data rsp_tag scan_in scan_out} {
  set_io_pin_constraint -pin_names [get_ports $bus*] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:*

save_stage 1_floorplan
