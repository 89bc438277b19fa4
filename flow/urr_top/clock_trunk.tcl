# urr_top core_clk trunk, column taps and leaf nets, drawn from the floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Longest wire between two trunk buffers
set stage_length 120.0
set line_cell BUFx16f_ASAP7_75t_L
set fork_cell BUFx24_ASAP7_75t_L
set leaf_cell BUFx12f_ASAP7_75t_L

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Geometry
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set columns [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set column [format %.3f [microns $x]]
  dict lappend columns $column [list $iterm [microns $y]]
}
set column_x [lsort -real [dict keys $columns]]
set column_count [llength $column_x]
if {$column_count < 2 || ($column_count & ($column_count - 1)) != 0} {
  error "clock trunk: $column_count slice columns, a power of two is needed"
}

# The tap of a column lies midway between its two slice pins.
set tap_y {}
foreach x $column_x {
  set pins [dict get $columns $x]
  if {[llength $pins] != 2} {
    error "clock trunk: column at x = $x um has [llength $pins] slice clock pins"
  }
  lappend tap_y [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2.0}]
}
set spine_y [expr {[tcl::mathop::+ {*}$tap_y] / $column_count}]
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]
set core [$block getCoreArea]
set first_x [expr {[microns [$core xMin]] + 1.0}]
puts [format "clock trunk: pin at y %.2f, spine at y %.2f, columns at %s, centre at x %.2f um" \
  $port_y $spine_y [join $column_x {, }] $centre_x]

# Buffers
# Each buffer is centred on its point, on the row and site there, or the
# first free site east of it where a tap cell stands.
set drawn_nets {}
set drawn_insts {}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fixed_overlap {x1 y1 x2 y2} {
  foreach box $::fixed_boxes {
    lassign $box a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

proc clock_buffer {name cell x y input} {
  global block drawn_nets drawn_insts
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set x_dbu [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
  set y_dbu [expr {round($y * $::dbu)}]
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y_dbu >= [$box yMin] && $y_dbu < [$box yMax] && $x_dbu >= [$box xMin] && $x_dbu < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set x_dbu [expr {[$box xMin] + round(double($x_dbu - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      set width [$master getWidth]
      while {[fixed_overlap $x_dbu [$box yMin] [expr {$x_dbu + $width}] [$box yMax]]} {
        incr x_dbu $site
      }
      $inst setLocation $x_dbu [$box yMin]
      lappend ::fixed_boxes [list $x_dbu [$box yMin] [expr {$x_dbu + $width}] [$box yMax]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error [format "clock trunk: no row under %s at (%.2f, %.2f) um" $name $x $y]
  }
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend drawn_nets $output
  lappend drawn_insts $inst
  return $output
}

# A run of buffers from one point to another on the spine, no wire longer
# than a stage; returns the net of the last one.
proc buffer_run {name from_x to_x y input cell} {
  set stages [expr {max(1, int(ceil(abs($to_x - $from_x) / $::stage_length - 1e-6)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / double($stages)}]
    set stage_cell [expr {$stage == $stages ? $cell : $::line_cell}]
    set net [clock_buffer ${name}_$stage $stage_cell $x $y $net]
  }
  return $net
}

# Trunk from the pin to the middle of the strip
set sinks [$clock_net getITerms]
set trunk [clock_buffer clk_trunk_0 $line_cell $first_x $port_y $clock_net]
set trunk [buffer_run clk_trunk $first_x $centre_x $spine_y $trunk $fork_cell]

# Balanced tree
# Each fork splits its columns in halves and drives a run to the middle of
# each half, so that every column tap lies at the same number of stages and
# the same length of wire from the centre.
proc fork {name columns x input} {
  if {[llength $columns] == 1} {
    return [list [lindex $columns 0] $input]
  }
  set half [expr {[llength $columns] / 2}]
  set taps {}
  foreach side {west east} part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
    set middle [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set net [buffer_run ${name}_$side $x $middle $::spine_y $input $::fork_cell]
    lappend taps {*}[fork ${name}_$side $part $middle $net]
  }
  return $taps
}
set column_nets [fork clk_tree $column_x $centre_x $trunk]

# Column taps and leaves
# The last buffer of each run is the column's tap. It drives its two slice
# pins and one leaf buffer, whose net takes every top register and clock gate
# nearest to that column (the west region's with the first column). The tree
# builder makes the leaf trees.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set leaf_nets {}
set index 0
foreach {x tap} $column_nets {
  foreach pin [dict get $columns $x] {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $tap
  }
  set leaf [clock_buffer clk_leaf_$index $leaf_cell $x [expr {$spine_y + $row_height}] $tap]
  dict set leaf_nets $x $leaf
  incr index
}

foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set x [microns $x]
  set nearest [lindex $column_x 0]
  foreach column $column_x {
    if {abs($column - $x) < abs($nearest - $x)} {
      set nearest $column
    }
  }
  $iterm disconnect
  $iterm connect [dict get $leaf_nets $nearest]
}

# Response leaves
# The slices share one hold budget on their responses (rsp_* and init_done):
# a spine register that captures one may be clocked at most 60 ps after the
# slice's own port registers. On the column's leaf such a register is as
# late as the leaf tree makes it: column 2's response merge, behind its
# clock gate and spread over 135 um, came out 94 ps after slices 4 and 5 at
# the fast corner. Each column's capture registers therefore hang on a leaf
# of their own on the tap, beside the column's leaf; a register behind a
# clock gate takes the gate with it. Their tree is small, and the leaf
# delays below bring it up to the slices' port registers, as every leaf.
proc name_of {odb_name} {
  return [string map {\\ {}} $odb_name]
}
set leaf_sinks [dict create]
foreach {x net} $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set leaf_sinks [name_of [[$iterm getInst] getName]] $iterm
    }
  }
}
set response_sinks [dict create]
set index 0
foreach {x tap} $column_nets {
  set captured {}
  foreach pin [dict get $columns $x] {
    set slice [get_cells [[[lindex $pin 0] getInst] getName]]
    set outputs {}
    foreach out [get_pins -of_objects $slice -filter "direction == output"] {
      set port [get_property $out lib_pin_name]
      if {[string match rsp_* $port] || $port eq "init_done"} {
        lappend outputs $out
      }
    }
    if {[llength $outputs] == 0} {
      error "clock trunk: slice [get_full_name $slice] has no response outputs"
    }
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
      set cell [get_property $end instance]
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
      set sink [get_full_name $cell]
      if {$driver ne "" && [string match ICG* [get_property [get_property $driver instance] ref_name]]} {
        set sink [get_full_name [get_property $driver instance]]
      }
      if {![dict exists $leaf_sinks $sink]} {
        error "clock trunk: $sink, which captures [get_full_name $slice]'s responses, is on no leaf"
      }
      lappend captured $sink
    }
  }
  set captured [lsort -unique $captured]
  set leaf [clock_buffer clk_response_$index $leaf_cell $x [expr {$spine_y - $row_height}] $tap]
  dict set leaf_nets $x/response $leaf
  set moved 0
  foreach sink $captured {
    if {[dict exists $response_sinks $sink]} {
      puts "clock trunk: $sink captures responses of two columns; it stays on the first"
      continue
    }
    set iterm [dict get $leaf_sinks $sink]
    $iterm disconnect
    $iterm connect $leaf
    dict set response_sinks $sink $index
    incr moved
  }
  puts [format "clock trunk: column at x = %s um, %d response capture sinks on %s" $x $moved [$leaf getName]]
  incr index
}

# A column leaf left without sinks goes: in the eight-slice top, the last
# column's leaf held only its response merge.
foreach {x net} $leaf_nets {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    continue
  }
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  puts "clock trunk: [$driver getName] drives no sink and is removed"
  set drawn_insts [lsearch -all -inline -not -exact $drawn_insts $driver]
  set drawn_nets [lsearch -all -inline -not -exact $drawn_nets $net]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict unset leaf_nets $x
}

create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $drawn_nets {
  if {[llength [$net getITerms]] > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
puts "clock trunk: [llength $drawn_insts] buffers, [dict size $leaf_nets] leaf nets"

# The drawn buffers stand on their rows, fixed, and the placed cells make
# way. Left movable, the centre buffer went 25 um off the spine.
detailed_placement
