# urr_top floorplan: strip outline, slice columns, spine, west region, pins and taps

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan/scan_swap.tcl
source $flow_dir/common/pin_plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Region membership
# Synthesis flattens the design, so only registers and kept cells carry their
# unit's name. Each unnamed gate joins the region that most of its named
# neighbours belong to, so that a unit's logic is fenced with its registers.
# The drop count's two-stage pipeline is in neither region, so that its
# stages can share the 330 um from the steering unit to the west; fenced into
# the west region whole, its first stage took the whole distance (-191 ps at
# placement in one 2.0 layout).
set west_units {
  u_core_reset.* u_west_reset_pipe.* u_mgmt_reset_sync.* u_reg_block.* u_mailbox_core.*
  u_mailbox_mgmt.* u_snapshot_ctrl.* u_formatter.*
}
set steering_units {
  u_ul_ingress.* u_dl_ingress.* u_steering.* g_slice\[*\].u_arbiter.* u_ctrl_fifo.* u_drop_counter.*
}

proc unit_region {name} {
  foreach {region patterns} [list west_region $::west_units steering $::steering_units] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  if {[string match _* $name]} {
    return {}
  }
  return spine
}

set region_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set region [unit_region [$inst getName]]
  if {$region eq {}} {
    lappend unnamed $inst
  } else {
    dict set region_of [$inst getName] $region
  }
}
for {set round 0} {$round < 30 && [llength $unnamed] > 0} {incr round} {
  set left {}
  set joined {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $region_of $name]} {
          dict incr votes [dict get $region_of $name]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lappend joined [$inst getName] $best
  }
  if {[llength $joined] == 0} {
    break
  }
  dict for {name region} $joined {
    dict set region_of $name $region
  }
  set unnamed $left
}
foreach inst $unnamed {
  dict set region_of [$inst getName] spine
}

proc region_area {wanted} {
  global block region_of
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $region_of $name] && [dict get $region_of $name] eq $wanted} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
set west_cell_area [region_area west_region]
set steering_cell_area [region_area steering]
puts [format "cell area: west region %.0f um2, steering %.0f um2, spine %.0f um2" \
  $west_cell_area $steering_cell_area [region_area spine]]

# Size
# Four columns of mirrored slice pairs with 10 um channels. The strip's
# height is fixed at 178 um by its neighbours, so the spine takes what the
# two slice rows leave. The west region is as wide as its cells need at 45%
# of the full height, scan and repair included. Slice origins sit on a
# 0.432 um grid, a whole number of sites and of M5 tracks, so that the
# slices' M5 pins land on the top's tracks.
set slice [$db findMaster urr_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set die_height 178.0
set channel 10.0
set margin_x 1.08
set margin_y 2.16
set core_height [expr {floor(($die_height - 2 * $margin_y) / 0.27) * 0.27}]
set west [expr {ceil(1.3 * $west_cell_area / 0.45 / $core_height)}]
# Release 2.0 is a drop-in for 1.x and keeps its outline, which a west
# region of 22 um gave; the 2.0 netlist's west cells alone would take 21 um.
set west [expr {max($west, 22.0)}]

set column_pitch [snap [expr {$slice_width + $channel}] 0.432]
set first_column [snap [expr {$margin_x + $west}] 0.432]
set core_width [expr {$first_column - $margin_x + 3 * $column_pitch + $slice_width}]
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set slice_rows [expr {2 * ceil($slice_height / 2.16) * 2.16}]
set spine_height [expr {$core_height - $slice_rows}]
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "top size: die %.2f x %.2f um, slices %.2f x %.2f um, spine %.2f um, west region %.2f um" \
  $die_width $die_height $slice_width $slice_height $spine_height $west]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

swap_scan_flops

# Slices
# Even slices in the south row in R0, odd slices in the north row in MX, so
# that every slice faces the spine with its pin edge.
set south_y $margin_y
set north_y [expr {$margin_y + $core_height - ceil($slice_height / 2.16) * 2.16}]
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top $north_y
for {set k 0} {$k < 8} {incr k} {
  set column [expr {$k / 2}]
  set x [expr {$first_column + $column * $column_pitch}]
  if {$k % 2 == 0} {
    place_macro -macro_name "g_slice\[$k\].u_slice" -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name "g_slice\[$k\].u_slice" -location [list $x $north_y] -orientation MX -exact
  }
  [$block findInst "g_slice\[$k\].u_slice"] setPlacementStatus FIRM
}

# Regions
# The west-end units are held in the west region and the ingress, steering
# and arbiters in the middle of the spine, under the event pins.
proc fence {name box} {
  global block dbu region_of
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set member [$inst getName]
    if {[dict exists $region_of $member] && [dict get $region_of $member] eq $name} {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count cells"
}

fence west_region [list $margin_x $margin_y [expr {$first_column - 1.0}] [expr {$margin_y + $core_height}]]
# The middle channel between columns 1 and 2 lies in the middle third of
# the strip. The event pins sit at its ends, so their wires reach the spine
# without crossing a slice, and the steering unit sits at its foot.
set middle [expr {$first_column + 2 * $column_pitch - $channel / 2}]
set steering_half_width 60.0
fence steering [list [expr {$middle - $steering_half_width}] $spine_bottom \
  [expr {$middle + $steering_half_width}] $spine_top]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Pins
# Every pin stands where the pin plan puts it: the pin order of the first
# release, which the integration notes hand to the chip, so that a new
# release is a drop-in. The event ports sit at the two ends of the middle
# channel, uplink north and downlink south, so their wires reach the spine
# without crossing a slice; everything else is on the west edge, the core
# clock at the spine's height.
set third [expr {$die_width / 3}]
if {$middle - $channel / 2 < $third || $middle + $channel / 2 > 2 * $third} {
  error "the middle channel is not in the middle third of the strip"
}
place_pins_from_plan [file join $flow_dir .. doc pin_order.txt]

save_stage 1_floorplan
