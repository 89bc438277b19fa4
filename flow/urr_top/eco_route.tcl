# Routing of an ECO's unwired nets around the wires of the routed top

source [file join [file dirname [info script]] .. .. tools eco_edits.tcl]

# Changed nets
# A net keeps its wires through an edit only where its pins, their cells'
# layouts and places all stay. Threshold flavours share one layout, so a swap
# between them keeps the wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set layout [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $layout [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  return [lsort $pins]
}

proc pin_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# Takes the wires off every net that differs from the snapshot, and returns
# those nets.
proc unwire_changed_nets {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
      continue
    }
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $changed
}

# Held metal
# Shapes of the wired nets on M1 to M3, bucketed by row and by 20 sites, as
# obstacles for the reach of new pins.
set held_row 270
set held_span 1080

proc index_held_metal {} {
  global held held_row held_span
  array unset held
  set block [ord::get_db_block]
  set shapes [wire_shapes]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [$via getName] ni {VIA12 VIA23 VIA34}} {
          continue
        }
        set layers [dict get {VIA12 {M1 M2} VIA23 {M2 M3} VIA34 {M3}} [$via getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set layers [lsearch -all -inline -regexp $layers {^M[123]$}]
      if {$layers eq ""} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set row [expr {$y1 / $held_row}]} {$row <= $y2 / $held_row} {incr row} {
        for {set span [expr {$x1 / $held_span}]} {$span <= $x2 / $held_span} {incr span} {
          foreach layer $layers {
            lappend held($layer,$row,$span) [list $x1 $y1 $x2 $y2 [$net getId]]
          }
        }
      }
    }
  }
}

# The metal of the nets in held_own, those of the cell at hand, doesn't count.
set held_own {}

proc held_metal_in {layer x1 y1 x2 y2} {
  global held held_row held_span held_own
  for {set row [expr {$y1 / $held_row}]} {$row <= $y2 / $held_row} {incr row} {
    for {set span [expr {$x1 / $held_span}]} {$span <= $x2 / $held_span} {incr span} {
      if {![info exists held($layer,$row,$span)]} {
        continue
      }
      foreach box $held($layer,$row,$span) {
        lassign $box bx1 by1 bx2 by2 owner
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1 && $owner ni $held_own} {
          return 1
        }
      }
    }
  }
  return 0
}

# Reach of a pin
# A pin on M1 counts as reachable where an M2 track crosses it and a VIA12
# lands clear of held metal, with a VIA23 there or at most two tracks along
# M2. The clearances are the M2 and M3 spacing of 18 nm around the landings.
proc pin_reachable {iterm} {
  global held_row
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M2" && [m2_pin_reachable $rect]} {
      return 1
    }
    if {[$layer getName] ne "M1"} {
      continue
    }
    set x1 [$rect xMin]
    set y1 [$rect yMin]
    set x2 [$rect xMax]
    set y2 [$rect yMax]
    set xs [expr {($x1 + $x2) / 2}]
    if {$x2 - $x1 > 36} {
      set xs {}
      for {set x [expr {$x1 + 9}]} {$x <= $x2 - 9} {incr x 36} {
        lappend xs $x
      }
    }
    set row [expr {$y1 / $held_row}]
    for {} {$row <= $y2 / $held_row} {incr row} {
      foreach offset {45 81 117 153 189 225 270} {
        set y [expr {$row * $held_row + $offset}]
        if {$y < $y1 + 11 || $y > $y2 - 11} {
          continue
        }
        foreach x $xs {
          if {[held_metal_in M1 [expr {$x - 27}] [expr {$y - 29}] [expr {$x + 27}] [expr {$y + 29}]] \
            || [held_metal_in M2 [expr {$x - 32}] [expr {$y - 27}] [expr {$x + 32}] [expr {$y + 27}]]} {
            continue
          }
          foreach step {0 36 -36 72 -72} {
            set far [expr {$x + $step}]
            if {$step != 0 && [held_metal_in M2 [expr {min($x, $far) - 32}] [expr {$y - 27}] \
              [expr {max($x, $far) + 32}] [expr {$y + 27}]]} {
              continue
            }
            if {![held_metal_in M3 [expr {$far - 27}] [expr {$y - 32}] [expr {$far + 27}] [expr {$y + 32}]]} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# A pin shape on M2 is reached by a VIA23 on an M3 track that crosses it.
proc m2_pin_reachable {rect} {
  set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
  for {set x [expr {([$rect xMin] + 14 - 9 + 35) / 36 * 36 + 9}]} {$x <= [$rect xMax] - 14} {incr x 36} {
    if {![held_metal_in M2 [expr {$x - 32}] [expr {$y - 27}] [expr {$x + 32}] [expr {$y + 27}]] \
      && ![held_metal_in M3 [expr {$x - 27}] [expr {$y - 32}] [expr {$x + 27}] [expr {$y + 32}]]} {
      return 1
    }
  }
  return 0
}

proc unreachable_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![pin_reachable $iterm]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# A new cell's own metal on M1 and M2 must keep clear of held wires, with
# the spacing of 18 nm across a track and twice that along it, for the ends.
proc cell_clear {inst} {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set y1 [$bbox yMax]
  set flipped [expr {[$inst getOrient] eq "MX"}]
  if {[$inst getOrient] ni {R0 MX}} {
    return 0
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lappend boxes {*}[$master getObstructions]
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} {
      continue
    }
    set x1 [expr {$x0 + [$box xMin]}]
    set x2 [expr {$x0 + [$box xMax]}]
    if {$flipped} {
      set b1 [expr {$y1 - [$box yMax]}]
      set b2 [expr {$y1 - [$box yMin]}]
    } else {
      set b1 [expr {$y0 + [$box yMin]}]
      set b2 [expr {$y0 + [$box yMax]}]
    }
    if {[$layer getName] eq "M1"} {
      set blocked [held_metal_in M1 [expr {$x1 - 18}] [expr {$b1 - 36}] [expr {$x2 + 18}] [expr {$b2 + 36}]]
    } else {
      set blocked [held_metal_in M2 [expr {$x1 - 36}] [expr {$b1 - 18}] [expr {$x2 + 36}] [expr {$b2 + 18}]]
    }
    if {$blocked} {
      return 0
    }
  }
  return 1
}

proc cell_fits {inst} {
  set ::held_own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend ::held_own [[$iterm getNet] getId]
    }
  }
  set fits [expr {[cell_clear $inst] && [unreachable_pins $inst] eq ""}]
  set ::held_own {}
  return $fits
}

# cells whose names a dict of the start's cells lacks
proc cells_not_in {old_cells} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Placement for reach
# New cells land on free sites under sound wires, where the router would
# have to move those wires to reach their pins. Each such cell goes to the
# nearest free sites, up to ten rows and 200 sites away, where every pin is
# reachable. Cells whose nets all keep their wires stay. Call after the cells
# are legally placed and the changed nets have lost their wires.
proc place_for_reach {insts} {
  set block [ord::get_db_block]
  index_held_metal

  # free sites by row
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set bbox [$row getBBox]
    lappend rows [list $y [$bbox xMin] [$bbox xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  array set used {}
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    for {set y [expr {[$bbox yMin] / 270 * 270}]} {$y < [$bbox yMax]} {incr y 270} {
      for {set span [expr {[$bbox xMin] / 1080}]} {$span <= ([$bbox xMax] - 1) / 1080} {incr span} {
        lappend used($y,$span) [list [$bbox xMin] [$bbox xMax] [$inst getName]]
      }
    }
  }

  # placement regions: a member stays inside its own, others stay out of all
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set moved 0
  set stuck {}
  foreach inst $insts {
    set open 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
        set open 1
      }
    }
    if {!$open || [cell_fits $inst]} {
      continue
    }
    set name [$inst getName]
    set home ""
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] ne "NULL"} {
      set home [[[$inst getGroup] getRegion] getName]
    }
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row $rows {
      lassign $row y xmin xmax orient site
      if {abs($y - $y0) > 2700} {
        continue
      }
      set low [expr {max($xmin, $x0 - 200 * $site)}]
      set high [expr {min($xmax - $width, $x0 + 200 * $site)}]
      for {set x [expr {$xmin + ($low - $xmin + $site - 1) / $site * $site}]} {$x <= $high} {incr x $site} {
        lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $orient]
      }
    }
    set found 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y orient
      set free 1
      for {set span [expr {$x / 1080}]} {$span <= ($x + $width - 1) / 1080 && $free} {incr span} {
        if {![info exists used($y,$span)]} {
          continue
        }
        foreach box $used($y,$span) {
          lassign $box ux1 ux2 owner
          if {$owner ne $name && $ux1 < $x + $width && $ux2 > $x} {
            set free 0
            break
          }
        }
      }
      set height [[$inst getMaster] getHeight]
      set inside 0
      foreach fence $fences {
        lassign $fence region fx1 fy1 fx2 fy2
        if {$x < $fx2 && $x + $width > $fx1 && $y < $fy2 && $y + $height > $fy1} {
          if {$region ne $home || $x < $fx1 || $x + $width > $fx2 || $y < $fy1 || $y + $height > $fy2} {
            set free 0
          }
          set inside 1
        }
      }
      if {!$free || ($home ne "" && !$inside)} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      if {[cell_fits $inst]} {
        set found 1
        break
      }
    }
    if {!$found} {
      $inst setOrient $orient0
      $inst setLocation $x0 $y0
      lappend stuck $name
      continue
    }
    incr moved
    foreach key [array names used] {
      set kept {}
      foreach box $used($key) {
        if {[lindex $box 2] ne $name} {
          lappend kept $box
        }
      }
      set used($key) $kept
    }
    for {set span [expr {$x / 1080}]} {$span <= ($x + $width - 1) / 1080} {incr span} {
      lappend used($y,$span) [list $x [expr {$x + $width}] $name]
    }
  }
  return [list $moved $stuck]
}

# Held wires
# The router moves wires of other nets to make way for new ones, fixed ones
# too. A special net is never routed or moved, so every wired net becomes one
# for the routing session, with its wire copied shape by shape.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [wire_shapes]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# Where the open nets can't close among the held wires, the held nets that
# a marker names, and those with metal on its layer within reach of it, are
# routed anew too. The reach doubles each round.
set release_rounds 6
set release_reach 54

proc shape_layers {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}

proc marked_near {net near_name} {
  upvar $near_name near
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set sx1 [$shape xMin]
      set sy1 [$shape yMin]
      set sx2 [$shape xMax]
      set sy2 [$shape yMax]
      set layers [shape_layers $shape]
      for {set row [expr {$sy1 / 270}]} {$row <= $sy2 / 270} {incr row} {
        for {set span [expr {$sx1 / 1080}]} {$span <= $sx2 / 1080} {incr span} {
          if {![info exists near($row,$span)]} {
            continue
          }
          foreach box $near($row,$span) {
            lassign $box x1 y1 x2 y2 layer
            if {$layer in $layers && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

proc release_held_nets {boxes named} {
  array set near {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set row [expr {$y1 / 270}]} {$row <= $y2 / 270} {incr row} {
      for {set span [expr {$x1 / 1080}]} {$span <= $x2 / 1080} {incr span} {
        lappend near($row,$span) $box
      }
    }
  }
  # Clock nets stay held: this session routes without timing or the tree's
  # rules, and a clock leaf routed anew here broke the clock-pin slew limit.
  set nets {}
  foreach net $::held_nets {
    if {![$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$net getName] ni $named && ![marked_near $net near]} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    lappend nets [$net getName]
  }
  return $nets
}

# marker boxes of a checker report, on their metal, and the nets they name
proc marker_boxes {report reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set in [open $report]
  set text [read $in]
  close $in
  set boxes {}
  set named {}
  foreach {match sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend named [string range $source 4 end]
      }
    }
    # a cut's marker counts on the metal above and below it
    set layers [list $layer]
    if {[regexp {^V([0-9])$} $layer -> level]} {
      set layers [list M$level M[expr {$level + 1}]]
    }
    foreach metal $layers {
      lappend boxes [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
        [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}] $metal]
    }
  }
  return [list $boxes $named]
}

# boxes of pins on M1 to M3, the metal that ways into them take
proc pin_boxes {pins reach} {
  set block [ord::get_db_block]
  set boxes {}
  foreach pin $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      foreach metal {M1 M2 M3} {
        lappend boxes [list [expr {[$rect xMin] - $reach}] [expr {[$rect yMin] - $reach}] \
          [expr {[$rect xMax] + $reach}] [expr {[$rect yMax] + $reach}] $metal]
      }
    }
  }
  return $boxes
}

# Detailed route. Where a pin has no way in (DRT-0073), the held nets over the
# pins that the router names are routed anew too, and the route tried again.
proc route_in_detail {} {
  for {set try 1} {$try <= 8} {incr try} {
    set failed [catch {with_output_to_variable text {detailed_route_untimed}} message]
    puts -nonewline $text
    if {!$failed} {
      return {}
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {No access point for (\S+) \(} $text] {
      lappend pins $pin
    }
    if {$message ne "DRT-0073" || $pins eq ""} {
      error $message
    }
    set nets [release_held_nets [pin_boxes $pins 54] {}]
    puts "eco route: [llength $nets] held nets released over [llength $pins] pins without a way in"
    lappend ::released {*}$nets
    global_route -allow_congestion
  }
  error "eco route: pins still without a way in after $try tries"
}

# Reads the placed DEF, routes the nets without wires and writes the result.
# Only the routed nets' wiring in the written DEF is of use: the held nets
# come out as special nets.
proc route_changed_nets {def_in def_out slice_lef} {
  read_physical_views [list $slice_lef]
  read_def $def_in
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]

  # held and open nets
  set ::held_nets {}
  set held 0
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      hold_wire $net
      lappend ::held_nets $net
      incr held
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  puts "eco route: $held nets held, [llength $open] to route"

  global_route -allow_congestion
  set ::released {}
  route_in_detail
  set reach $::release_reach
  set round 1
  while {1} {
    set report [file rootname $def_out]_drc_$round.rpt
    drt::check_drc -output_file $report
    set markers [count_markers $report]
    puts "eco route: $markers markers after round $round"
    if {$markers == 0} {
      break
    }
    if {$round == $::release_rounds} {
      error "eco route: $markers markers left after $round rounds, see $report"
    }
    set nets [release_held_nets {*}[marker_boxes $report $reach]]
    puts "eco route: [llength $nets] held nets released near the markers"
    lappend ::released {*}$nets
    set reach [expr {2 * $reach}]
    incr round
    global_route -allow_congestion
    route_in_detail
  }

  # the released nets, for the record
  set out [open [file rootname $def_out]_released.txt w]
  puts $out [join $::released \n]
  close $out
  puts "eco route: [llength $::released] held nets released in all"
  write_def $def_out
  return $open
}

# run on its own: ROUTE_INPUT, ROUTE_OUTPUT and SLICE_VIEWS
if {[info exists ::env(ROUTE_INPUT)]} {
  source [file join [file dirname [info script]] .. common platform.tcl]
  source [file join [file dirname [info script]] .. common closing.tcl]
  source $flow_dir/../tools/eco_edits.tcl
  route_changed_nets $::env(ROUTE_INPUT) $::env(ROUTE_OUTPUT) \
    [lsearch -inline -glob $::env(SLICE_VIEWS) *.lef]
}
