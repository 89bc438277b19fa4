# Floorplan and scan targets of a placed level, read from its DEF in OpenROAD.
# Every check that fails, or cannot be made, ends the run with exit code 1.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/platform.tcl
source $root/flow/scan/scan_stitch.tcl

set level $::env(LEVEL)
# slice instances of a top, under the wrapper's instance where there is one
set slices [expr {[info exists ::env(SLICE_COUNT)] ? $::env(SLICE_COUNT) : 8}]
set prefix [expr {[info exists ::env(INSTANCE_PREFIX)] ? $::env(INSTANCE_PREFIX) : ""}]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc result {name ok detail} {
  global report failures
  set line [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $report $line
  puts $line
  if {!$ok} {
    incr failures
  }
}

set extra_lefs {}
if {[info exists ::env(BLOCK_LEFS)] && $::env(BLOCK_LEFS) ne ""} {
  set extra_lefs $::env(BLOCK_LEFS)
}
read_physical_views $extra_lefs
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / $::dbu}]
}

# instance names as written in the netlist, without DEF escapes
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [plain_name $inst] $inst
}
proc find_instance {name} {
  if {[dict exists $::by_name $name]} {
    return [dict get $::by_name $name]
  }
  return NULL
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization
# Cells, taps and macros over the core, as sign-off counts it. The starting
# figure of the slice is read from the floorplan, before placement repairs.
proc area_of {insts {skip_taps 0}} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {$skip_taps && [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "urr_slice"} {
  set placed [expr {100.0 * ([area_of $cells] + [area_of $macros]) / $core_area}]
  result utilization_placed [expr {$placed <= 75.0}] [format "%.1f%% of the core (at most 75%%)" $placed]
} else {
  # the top's own cells over the core that the slices leave free
  set placed [expr {100.0 * [area_of $cells] / ($core_area - [area_of $macros])}]
  result utilization_placed [expr {$placed <= 75.0}] [format "%.1f%% of the core outside the slices (at most 75%%)" $placed]
}

if {$level eq "urr_slice"} {
  set masters {}
  set file [open $::env(FLOORPLAN_DEF)]
  set in_components 0
  set start_area 0.0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      if {[string match TAPCELL* $master_name]} {
        continue
      }
      set master [$db findMaster $master_name]
      set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  close $file
  set start [expr {100.0 * $start_area / $core_area}]
  result utilization_start [expr {abs($start - 62.0) <= 1.5}] [format "%.1f%% at the floorplan (62%% +- 1.5)" $start]
}

# Placement
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Keep-outs
# No cell within 2 um of a macro, except in a slice channel's fence, where
# only its members (and taps) may stand.
set groups {}
foreach group [$block getGroups] {
  dict set groups [$group getName] $group
}
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {round(1.9 * $dbu)}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result macro_halo [expr {[llength $intruders] == 0}] "[llength $intruders] cells within 2 um of a macro [lrange $intruders 0 2]"

if {$level eq "urr_slice"} {
  set strangers {}
  set fenced 0
  foreach region [$block getRegions] {
    if {![string match channel_* [$region getName]]} {
      continue
    }
    incr fenced
    set box [lindex [$region getBoundaries] 0]
    set members {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
      }
    }
    foreach inst $cells {
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        if {![dict exists $members [$inst getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
          lappend strangers [$inst getName]
        }
      }
    }
  }
  result channel_contents [expr {$fenced == 6 && [llength $strangers] == 0}] \
    "$fenced channel fences, [llength $strangers] other cells in them [lrange $strangers 0 2]"
}

# Macro orientation
if {$level eq "urr_slice"} {
  set regfiles {}
  set desc_rams {}
  foreach macro $macros {
    switch [[$macro getMaster] getName] {
      fakeregfile_128x64 { lappend regfiles [list [um [[$macro getBBox] xMin]] $macro] }
      fakeram7_64x28 { lappend desc_rams $macro }
    }
  }
  set regfiles [lsort -real -index 0 $regfiles]
  set problems {}
  if {[llength $regfiles] != 12} {
    lappend problems "[llength $regfiles] regfiles"
  }
  for {set pair 0} {$pair < [llength $regfiles] / 2} {incr pair} {
    set west [lindex $regfiles [expr {2 * $pair}] 1]
    set east [lindex $regfiles [expr {2 * $pair + 1}] 1]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend problems "pair $pair is [$west getOrient]/[$east getOrient], not MY/R0"
    }
    set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    if {abs($gap - 10.0) > 0.5} {
      lappend problems "pair $pair channel [format %.2f $gap] um"
    }
    foreach macro [list $west $east] {
      if {[[$macro getBBox] yMin] != [$core yMin]} {
        lappend problems "[$macro getName] off the south edge"
      }
    }
  }
  foreach macro $desc_rams {
    if {[um [expr {[$core yMax] - [[$macro getBBox] yMax]}]] > 3.0} {
      lappend problems "[$macro getName] more than 3 um from the pin edge"
    }
  }
  if {[llength $desc_rams] != 2} {
    lappend problems "[llength $desc_rams] descriptor macros"
  }
  result macro_row [expr {[llength $problems] == 0}] \
    "12 regfiles in facing MY/R0 pairs with 10 um channels on the south edge, descriptors at the pin edge [lrange $problems 0 3]"
} else {
  set problems {}
  set rows {}
  for {set k 0} {$k < $slices} {incr k} {
    set slice [find_instance "${prefix}g_slice\[$k\].u_slice"]
    if {$slice eq "NULL"} {
      lappend problems "g_slice\[$k\] missing"
      continue
    }
    set want [expr {$k % 2 == 0 ? "R0" : "MX"}]
    if {[$slice getOrient] ne $want} {
      lappend problems "g_slice\[$k\] is [$slice getOrient], not $want"
    }
    dict lappend rows [expr {$k % 2}] [list [[$slice getBBox] xMin] [[$slice getBBox] xMax] [[$slice getBBox] yMin] [[$slice getBBox] yMax]]
    if {$k % 2 == 1} {
      set south [find_instance "${prefix}g_slice\[[expr {$k - 1}]\].u_slice"]
      if {$south ne "NULL" && [[$south getBBox] xMin] != [[$slice getBBox] xMin]} {
        lappend problems "g_slice\[$k\] not above g_slice\[[expr {$k - 1}]\]"
      }
    }
  }
  set widest 0.0
  foreach row {0 1} {
    set boxes [lsort -integer -index 0 [dict get $rows $row]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [um [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  set spine [um [expr {[lindex [dict get $rows 1] 0 2] - [lindex [dict get $rows 0] 0 3]}]]
  result slice_orientation [expr {[llength $problems] == 0}] "even slices R0 south, odd MX north [lrange $problems 0 3]"
  result slice_channels [expr {$widest <= 12.0}] [format "widest channel in a row %.2f um (at most 12)" $widest]
  # The neighbours fix the strip's height at 178 um, and the spine takes
  # what the slice rows leave, at least the 24 um that its wires need.
  set height [um [$::die dy]]
  result strip_height [expr {abs($height - 178.0) < 0.001}] [format "die height %.2f um (178)" $height]
  result spine_band [expr {$spine >= 24.0}] [format "spine %.2f um (at least 24)" $spine]
}

# Pin sides and layers
proc edge_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set misplaced {}
set top_layer [dict get {urr_slice 6 urr_top 7 urr_top4 7} $level]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name has no pin"
    continue
  }
  set edge [edge_of $bterm]
  set layer [pin_layer $bterm]
  if {[string range $layer 1 end] > $top_layer} {
    lappend misplaced "$name on $layer"
  }
  if {$level eq "urr_slice"} {
    if {$edge ne "north"} {
      lappend misplaced "$name on the $edge edge"
    }
    continue
  }
  set third [expr {[um [$die dx]] / 3}]
  if {[string match ul_evt_* $name] || [string match dl_evt_* $name]} {
    set want [expr {[string match ul_* $name] ? "north" : "south"}]
    set x [pin_x $bterm]
    if {$edge ne $want || $x < $third || $x > 2 * $third || $layer ni {M5 M7}} {
      lappend misplaced "$name on the $edge edge at [format %.1f $x] um on $layer"
    }
  } elseif {$edge ne "west"} {
    lappend misplaced "$name on the $edge edge"
  }
}
set rule [expr {$level eq "urr_slice" ? "every signal pin on the north edge" :
  "event ports in the middle third of north and south on M5/M7, the rest west"}]
result pin_sides [expr {[llength $misplaced] == 0}] "$rule, up to M$top_layer [lrange $misplaced 0 3]"

# Routing layers
# The flow's setting and the supply layers: slices up to M6 with supply pins
# on M6, the top's signals up to M7 and M8/M9 for power alone.
set setup_file [open $root/flow/$level/setup.tcl]
set setup_text [read $setup_file]
close $setup_file
set signal_top ""
regexp {set_routing_layers -signal M\d+-M(\d+)} $setup_text -> signal_top
result routing_setting [expr {$signal_top ne "" && $signal_top == $top_layer}] "set_routing_layers tops out at M$signal_top (M$top_layer wanted)"

set power_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict set power_layers [[$box getTechLayer] getName] 1
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
set power_layers [lsort [dict keys $power_layers]]
set supply_pins [lsort [dict keys $supply_pins]]
if {$level eq "urr_slice"} {
  set ok [expr {[lindex $power_layers end] eq "M6" && $supply_pins eq "M6"}]
  result supply_layers $ok "grid on $power_layers, supply pins on $supply_pins (up to M6, pins on M6)"
} else {
  set ok [expr {"M8" in $power_layers && "M9" in $power_layers && "M7" in $power_layers}]
  result supply_layers $ok "grid on $power_layers (M7 straps and an M8/M9 mesh wanted)"
}

# Scan chains
# Each chain is traced in the netlist from its scan input port, SI to QN,
# to its end, and every scan flop must be on exactly one chain.
# Loads of a net, seen through the buffers and inverters that repair adds:
# each entry is an instance pin or a block terminal with the inversions on
# the way. A slice's last scan output crosses the strip to its port through
# dozens of repeaters, so the walk goes deep.
proc loads_through {net {inversions 0} {depth 0}} {
  set loads {}
  if {$net eq "NULL" || $depth > 200} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set more [expr {$inversions + [regexp {INV} $master]}]
      lappend loads {*}[loads_through [[$inst findITerm Y] getNet] $more [expr {$depth + 1}]]
    } else {
      lappend loads [list "[plain_name $inst]/[[$iterm getMTerm] getName]" $inversions $iterm]
    }
  }
  return $loads
}

# Chain from a scan input port: SI to QN, through buffers, to the first load
# that is no scan input. Returns the flops, the end's loads and the
# inversions outside the flops.
proc trace_chain {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set flops {}
  set inverters 0
  while {1} {
    set loads [loads_through $net]
    set next ""
    foreach load $loads {
      if {[llength $load] == 3 && [[[lindex $load 2] getMTerm] getName] eq "SI"} {
        set next $load
      }
    }
    if {$next eq ""} {
      return [list $flops $loads $inverters]
    }
    incr inverters [lindex $next 1]
    set flop [[lindex $next 2] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "chain from $port_name loops"
    }
  }
}

proc load_names {loads} {
  return [lmap load $loads {lindex $load 0}]
}

# The reset synchronizers' four flops (in the tops) have an asynchronous
# clear, which no scan flop has, and are the only flops allowed off the scan
# cells.
set synchronizers_expected [expr {$level eq "urr_slice" ? 0 : 4}]
set plain 0
set synchronizer 0
foreach inst $cells {
  if {![regexp {^DFF} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^DFFASRHQN} [[$inst getMaster] getName]]
      && [regexp {(^|\.)(u_core_reset\.u_sync|u_mgmt_reset_sync)\.(meta_q|sync_q)} [plain_name $inst]]} {
    incr synchronizer
  } else {
    incr plain
  }
}
result scan_swap [expr {$plain == 0 && $synchronizer == $synchronizers_expected}] \
  "$plain flops without scan, $synchronizer reset synchronizer flops ($synchronizers_expected expected)"

# Spare flops stay off the chains, so that a change can use them without
# cutting a chain; they are counted apart.
set all_flops {}
set spare_flops {}
foreach flop [scan_flops] {
  if {[string match spare_* [plain_name $flop]]} {
    lappend spare_flops [$flop getName]
  } else {
    lappend all_flops $flop
  }
}
set seen {}
set problems {}
if {$level eq "urr_slice"} {
  set chains {0 1}
} else {
  set chains {0 1 2 3 4 5 6 7 8}
}
set lengths {}
set parities {}
foreach k $chains {
  lassign [trace_chain scan_in\[$k\]] flops end_loads inverters
  lappend lengths [llength $flops]
  foreach flop $flops {
    if {[dict exists $seen [$flop getName]]} {
      lappend problems "[$flop getName] on two chains"
    }
    dict set seen [$flop getName] $k
  }
  if {$level eq "urr_slice" || $k == 8 || $k >= $slices} {
    if {"scan_out\[$k\]" ni [load_names $end_loads]} {
      lappend problems "chain $k ends on [load_names $end_loads], not scan_out\[$k\]"
    }
  } else {
    set slice "${prefix}g_slice\[$k\].u_slice"
    if {"$slice/scan_in\[0\]" ni [load_names $end_loads]} {
      lappend problems "chain $k ends on [load_names $end_loads], not $slice/scan_in\[0\]"
    }
    set inst [find_instance $slice]
    if {"$slice/scan_in\[1\]" ni [load_names [loads_through [[$inst findITerm scan_out\[0\]] getNet]]]} {
      lappend problems "$slice scan_out\[0\] does not feed its scan_in\[1\]"
    }
    if {"scan_out\[$k\]" ni [load_names [loads_through [[$inst findITerm scan_out\[1\]] getNet]]]} {
      lappend problems "$slice scan_out\[1\] does not reach scan_out\[$k\]"
    }
  }
  lappend parities [expr {([llength $flops] + $inverters) % 2}]
  if {$level ne "urr_slice" && [llength $flops] > 0} {
    set clock [expr {$k == 8 ? "mgmt_clk" : "core_clk"}]
    foreach flop $flops {
      if {[clock_root $flop] ne $clock} {
        lappend problems "[$flop getName] on chain $k is not on $clock"
        break
      }
    }
    if {[first_stage [lindex $flops end] $clock]} {
      lappend problems "chain $k ends on a synchronizer's first stage"
    }
  }
}
set missing 0
foreach flop $all_flops {
  if {![dict exists $seen [$flop getName]]} {
    incr missing
  }
}
if {$missing != 0} {
  lappend problems "$missing scan flops on no chain"
}
set chained_spares 0
foreach name $spare_flops {
  if {[dict exists $seen $name]} {
    incr chained_spares
  }
}
if {$chained_spares != 0} {
  lappend problems "$chained_spares spare flops on a chain"
}
result scan_chains [expr {[llength $problems] == 0}] \
  "[llength $chains] chains of $lengths top-level flops, odd inversion $parities, [llength $spare_flops] spare flops counted apart [lrange $problems 0 3]"

close $report
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
