# Spare cells for metal-only changes, placed after the first global placement

# Cluster content
# Enough for a slice of a small change: registers in the only flavour that
# synthesis gives flops, gates mostly in RVT like most of the design's logic,
# and one LVT NAND, NOR and inverter for a path with little slack. The kit has
# no multiplexer, so AO22 is the select. The cells that the thin-cell rule
# keeps from repair are left out, since a change should use what repair may
# resize.
set spare_cluster {
  register SDFHx1_ASAP7_75t_L 2
  xor XOR2x1_ASAP7_75t_R 2
  select AO22x1_ASAP7_75t_R 2
  nand NAND2x1_ASAP7_75t_R 1
  nand NAND2x1_ASAP7_75t_L 1
  nor NOR2x1_ASAP7_75t_R 1
  nor NOR2x1_ASAP7_75t_L 1
  aoi AOI22x1_ASAP7_75t_R 1
  oai OAI22x1_ASAP7_75t_R 1
  buffer BUFx2_ASAP7_75t_R 2
  inverter INVx1_ASAP7_75t_R 1
  inverter INVx1_ASAP7_75t_L 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L

proc spare_plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc spare_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Free sites
# Each row keeps a sorted list of blocked spans in DBU. Fixed cells block
# their box, macros and slices their box and a 2 um halo, and exclusive
# fences all of their box.
proc spare_block_span {row_index x1 x2} {
  global spare_rows spare_blocked
  set row [lindex $spare_rows $row_index]
  set x1 [expr {max($x1, [dict get $row x1])}]
  set x2 [expr {min($x2, [dict get $row x2])}]
  if {$x2 > $x1} {
    lappend spare_blocked($row_index) [list $x1 $x2]
  }
}

proc spare_block_box {x1 y1 x2 y2} {
  global spare_rows
  set index 0
  foreach row $spare_rows {
    if {[dict get $row y1] < $y2 && [dict get $row y2] > $y1} {
      spare_block_span $index $x1 $x2
    }
    incr index
  }
}

proc spare_read_rows {halo keep_out} {
  global spare_rows spare_blocked
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Rows are cut around the macros, so each height holds the pieces of one
  # row line, and the gaps between them are blocked. Lines follow each other
  # one site high.
  set pieces [dict create]
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    if {([$box xMin] - [$core xMin]) % $site != 0} {
      error "spares: row [$row getName] is off the core's site grid"
    }
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] $site [$row getOrient]]
  }
  set heights [lsort -integer [dict keys $pieces]]
  set spare_rows {}
  array unset spare_blocked
  set index 0
  for {set y [lindex $heights 0]} {$y <= [lindex $heights end]} {incr y $height} {
    set spans {}
    set site 0
    set orient R0
    if {[dict exists $pieces $y]} {
      set start [$core xMin]
      foreach piece [lsort -integer -index 0 [dict get $pieces $y]] {
        lassign $piece x1 x2 site orient
        if {$x1 > $start} {
          lappend spans [list $start $x1]
        }
        set start [expr {max($start, $x2)}]
      }
      if {$start < [$core xMax]} {
        lappend spans [list $start [$core xMax]]
      }
    } else {
      set spans [list [list [$core xMin] [$core xMax]]]
    }
    lappend spare_rows [dict create x1 [$core xMin] x2 [$core xMax] y1 $y y2 [expr {$y + $height}] \
      site $site orient $orient]
    set spare_blocked($index) $spans
    incr index
  }
  foreach y $heights {
    if {($y - [lindex $heights 0]) % $height != 0} {
      error "spares: a row at $y is off the line pitch of $height"
    }
  }

  set halo [expr {round($halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    spare_block_box [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach box $keep_out {
    spare_block_box {*}$box
  }
  for {set i 0} {$i < [llength $spare_rows]} {incr i} {
    set spare_blocked($i) [lsort -integer -index 0 $spare_blocked($i)]
  }
}

# Free spans of a row between x1 and x2, as {start end} pairs
proc spare_free_spans {row_index x1 x2} {
  global spare_rows spare_blocked
  set row [lindex $spare_rows $row_index]
  set x1 [expr {max($x1, [dict get $row x1])}]
  set x2 [expr {min($x2, [dict get $row x2])}]
  set spans {}
  set start $x1
  foreach span $spare_blocked($row_index) {
    lassign $span b1 b2
    if {$b2 <= $start} {
      continue
    }
    if {$b1 >= $x2} {
      break
    }
    if {$b1 > $start} {
      lappend spans [list $start $b1]
    }
    set start [expr {max($start, $b2)}]
  }
  if {$start < $x2} {
    lappend spans [list $start $x2]
  }
  return $spans
}

# Row lines are one site high and follow each other, so a line is found
# from its y alone.
proc spare_row_near {y} {
  global spare_rows
  set first [lindex $spare_rows 0]
  set height [expr {[dict get $first y2] - [dict get $first y1]}]
  set index [expr {int(floor(double($y - [dict get $first y1]) / $height))}]
  return [expr {min(max($index, 0), [llength $spare_rows] - 1)}]
}

# Free length in a window around a point, over the rows that it covers
proc spare_free_length {x y half_width half_height} {
  global spare_rows
  set total 0
  for {set index [spare_row_near [expr {$y - $half_height}]]} {$index <= [spare_row_near [expr {$y + $half_height}]]} {incr index} {
    foreach span [spare_free_spans $index [expr {$x - $half_width}] [expr {$x + $half_width}]] {
      incr total [expr {[lindex $span 1] - [lindex $span 0]}]
    }
  }
  return $total
}

# The free site nearest to a point where a cell of this width fits, as
# {row_index x}, or {} within the search rows
proc spare_nearest_site {x y width {search_rows 12}} {
  global spare_rows
  set centre [spare_row_near $y]
  set best {}
  set best_distance inf
  for {set index [expr {max(0, $centre - $search_rows)}]} \
      {$index <= min([llength $spare_rows] - 1, $centre + $search_rows)} {incr index} {
    set row [lindex $spare_rows $index]
    set site [dict get $row site]
    set dy [expr {abs([dict get $row y1] - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    foreach span [spare_free_spans $index [dict get $row x1] [dict get $row x2]] {
      lassign $span s1 s2
      set first [expr {[dict get $row x1] + int(ceil(double($s1 - [dict get $row x1]) / $site)) * $site}]
      set last [expr {$s2 - $width}]
      if {$last < $first} {
        continue
      }
      set want [expr {$x - $width / 2}]
      set want [expr {[dict get $row x1] + round(double($want - [dict get $row x1]) / $site) * $site}]
      set want [expr {min(max($want, $first), $first + (($last - $first) / $site) * $site)}]
      set distance [expr {abs($want + $width / 2 - $x) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $index $want]
      }
    }
  }
  return $best
}

# Cluster points
# Candidates lie on a 4 um grid where a window around the point is mostly
# free. Each point taken is the candidate farthest from the points taken so
# far, the control clusters included, and from the blocked grid points and
# the core's edge, so that the clusters spread evenly over the middle of the
# free standard-cell area and keep off the macros' edges, the channel mouths
# and the trunk's rows.
proc spare_spread_points {count taken} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {$count <= 0} {
    return {}
  }
  set step [expr {round(4.0 * $dbu)}]
  set half_width [expr {round(4.0 * $dbu)}]
  set half_height [expr {round(2.0 * $dbu)}]
  set window [expr {2.0 * $half_width * [spare_window_rows $half_height]}]
  set columns [expr {[$core dx] / $step}]
  set lines [expr {[$core dy] / $step}]

  # Clearance: grid steps to the nearest blocked point or the core's edge
  set queue {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + $step / 2 + $i * $step}]
      set y [expr {[$core yMin] + $step / 2 + $j * $step}]
      if {[spare_free_length $x $y $half_width $half_height] >= 0.8 * $window} {
        set clearance($i,$j) [expr {min($i, $j, $columns - 1 - $i, $lines - 1 - $j) + 1}]
      } else {
        set clearance($i,$j) 0
        lappend queue [list $i $j]
      }
    }
  }
  while {[llength $queue] > 0} {
    set next {}
    foreach cell $queue {
      lassign $cell i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set a [expr {$i + $di}]
        set b [expr {$j + $dj}]
        if {[info exists clearance($a,$b)] && $clearance($a,$b) > $clearance($i,$j) + 1} {
          set clearance($a,$b) [expr {$clearance($i,$j) + 1}]
          lappend next [list $a $b]
        }
      }
    }
    set queue $next
  }

  set candidates {}
  set nearest {}
  foreach key [array names clearance] {
    if {$clearance($key) == 0} {
      continue
    }
    lassign [split $key ,] i j
    set x [expr {[$core xMin] + $step / 2 + $i * $step}]
    set y [expr {[$core yMin] + $step / 2 + $j * $step}]
    set distance [expr {double($clearance($key)) * $step}]
    foreach point $taken {
      set distance [expr {min($distance, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
    }
    lappend candidates [list $x $y]
    lappend nearest $distance
  }
  if {[llength $candidates] < $count} {
    error "spares: [llength $candidates] free places for $count clusters"
  }

  set points {}
  for {set n 0} {$n < $count} {incr n} {
    set best 0
    set index 0
    foreach distance $nearest {
      if {$distance > [lindex $nearest $best]} {
        set best $index
      }
      incr index
    }
    lassign [lindex $candidates $best] px py
    lappend points [list $px $py]
    set index 0
    foreach candidate $candidates distance $nearest {
      lassign $candidate x y
      lset nearest $index [expr {min($distance, hypot($x - $px, $y - $py))}]
      incr index
    }
  }
  return $points
}

# Rows that a window of this half height covers
proc spare_window_rows {half_height} {
  global spare_rows
  set height [expr {[dict get [lindex $spare_rows 0] y2] - [dict get [lindex $spare_rows 0] y1]}]
  return [expr {int(ceil(2.0 * $half_height / $height))}]
}

# Points at the middles of equal groups of a unit's cells, taken in order
# along the longer side of their spread, so that the clusters follow the
# unit's density.
proc spare_unit_points {insts count} {
  if {$count <= 0 || [llength $insts] == 0} {
    return {}
  }
  set centres {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap c $centres {lindex $c 0}]]
  set ys [lsort -integer [lmap c $centres {lindex $c 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set centres [lsort -integer -index $axis $centres]
  set points {}
  set size [expr {double([llength $centres]) / $count}]
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $centres [expr {int(round($group * $size))}] [expr {int(round(($group + 1) * $size)) - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    lappend points [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  return $points
}

# One cluster at a point: its cells on the nearest free sites, fixed, every
# input on one tie cell's net.
proc spare_make_cluster {number x y} {
  global spare_cluster spare_tie_cell spare_rows spare_blocked
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format "spare_%02d" $number]
  set cells {}
  foreach {kind cell count} $spare_cluster {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $kind $cell]
    }
  }
  lappend cells [list tie $spare_tie_cell]

  set made {}
  set index 0
  foreach entry $cells {
    lassign $entry kind cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no master $cell"
    }
    set site [spare_nearest_site $x $y [$master getWidth]]
    if {$site eq {}} {
      set site [spare_nearest_site $x $y [$master getWidth] 80]
    }
    if {$site eq {}} {
      error "spares: no free site for $cell near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
    lassign $site row_index site_x
    set row [lindex $spare_rows $row_index]
    set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$index"}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row orient]
    $inst setLocation $site_x [dict get $row y1]
    $inst setPlacementStatus FIRM
    spare_block_span $row_index $site_x [expr {$site_x + [$master getWidth]}]
    set spare_blocked($row_index) [lsort -integer -index 0 $spare_blocked($row_index)]
    lappend made [list $kind $inst]
    incr index
  }

  # Ties
  # Inputs are tied low and outputs left open. The tie net and every gate are
  # dont_touch, so that repair never buffers, resizes or removes them. The
  # flops are left free, because a dont_touch flop stops the tree builder.
  set tie [lindex $made end 1]
  set net [odb::dbNet_create $block ${prefix}_tie_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach entry $made {
    lassign $entry kind inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    if {$kind ne "register"} {
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
  return [lmap entry $made {lindex $entry 1}]
}

# Spares over a level
# The share is the spare area over the standard-cell area at this point. The
# control sets are given as {region NAME} for a fence's members or as
# {units PATTERNS} for instance names, and the control share is the part of
# the clusters that follows them. The clock rows either side of the clock
# pin's height stay free across the core for a drawn clock trunk.
proc place_spares {args} {
  global spare_cluster spare_tie_cell
  set options [dict merge {-share 0.018 -control {} -control_share 0.6 -clock_rows 0} $args]
  dict with options {}
  set share ${-share}
  set control ${-control}
  set control_share ${-control_share}
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [spare_area $master]}]
  }
  set cluster_area [spare_area [$db findMaster $spare_tie_cell]]
  foreach {kind cell count} $spare_cluster {
    set master [$db findMaster $cell]
    set cluster_area [expr {$cluster_area + $count * [spare_area $master]}]
  }
  set clusters [expr {max(1, int(round($share * $cell_area / $cluster_area)))}]

  # Control units
  set sets {}
  foreach {kind what} $control {
    set insts {}
    if {$kind eq "region"} {
      set region [$block findRegion $what]
      if {$region eq "NULL"} {
        error "spares: no region $what"
      }
      foreach group [$region getGroups] {
        lappend insts {*}[$group getInsts]
      }
    } else {
      foreach inst [$block getInsts] {
        set name [spare_plain_name $inst]
        foreach pattern $what {
          if {[string match $pattern $name]} {
            lappend insts $inst
            break
          }
        }
      }
    }
    if {[llength $insts] == 0} {
      error "spares: no cells for $kind $what"
    }
    set area 0.0
    foreach inst $insts {
      set area [expr {$area + [spare_area [$inst getMaster]]}]
    }
    lappend sets [list $what $insts $area]
  }

  set keep_out {}
  if {${-clock_rows} > 0} {
    set pin [[$block findBTerm core_clk] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    lappend keep_out [list [$core xMin] [expr {$y - ${-clock_rows} * $height}] \
      [$core xMax] [expr {$y + (${-clock_rows} + 1) * $height}]]
  }
  spare_read_rows 2.0 $keep_out

  set control_clusters [expr {[llength $sets] > 0 ? int(round($control_share * $clusters)) : 0}]
  set points {}
  set control_area [tcl::mathop::+ 0.0 {*}[lmap entry $sets {lindex $entry 2}]]
  foreach entry $sets {
    lassign $entry what insts area
    set count [expr {max(1, int(round($control_clusters * $area / $control_area)))}]
    lappend points {*}[spare_unit_points $insts $count]
    puts [format "spares: %d clusters on %d cells of %s" $count [llength $insts] $what]
  }
  set spread [spare_spread_points [expr {max(0, $clusters - [llength $points])}] $points]
  lappend points {*}$spread
  puts "spares: [llength $spread] clusters spread over the free area"

  set number 0
  set made {}
  foreach point $points {
    lappend made {*}[spare_make_cluster $number {*}$point]
    incr number
  }
  global_connect

  set spare_area 0.0
  foreach inst $made {
    set spare_area [expr {$spare_area + [spare_area [$inst getMaster]]}]
  }
  puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $number [llength $made] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
  return $made
}
