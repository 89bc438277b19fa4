# Scan chain stitching by location, run after a first global placement.
# SDFH has only QN, so each flop passes its SI value on inverted: a chain of
# N flops inverts the shifted pattern N times. The chain file records N.

# Columns about 5 um wide, walked down and up in turn. With an even count the
# chain starts and ends on the same side as its first flop.
proc order_by_columns {flops {column_width 5.0}} {
  if {[llength $flops] == 0} {
    return {}
  }
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend points [list $flop $x $y]
  }
  return [order_points $points $column_width]
}

# Flops behind one clock gate share a branch of the tree, while neighbours
# on other branches can be clocked 50 ps apart, which a bare QN-to-SI link
# cannot hold. Each gate's flops are therefore kept together in the chain,
# walked in columns, and the groups follow each other in columns of their
# middles. Only the links between groups then need hold buffers.
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc order_by_gates {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_group $flop] $flop
  }
  set block [ord::get_db_block]
  set leaders {}
  dict for {group members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    lappend leaders [list $group [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set ordered {}
  foreach leader [order_points $leaders 5.0] {
    lappend ordered {*}[order_by_columns [dict get $groups $leader]]
  }
  return $ordered
}

# The same walk over {name x y} points, giving the names
proc order_points {points column_width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set x0 [lindex $xs 0]
  set span [expr {([lindex $xs end] - $x0) / double($dbu)}]
  set columns [expr {max(2, 2 * int(round($span / (2 * $column_width))))}]
  set step [expr {max(1.0, ($span * $dbu + 1) / $columns)}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach point $points {
      if {min($columns - 1, int(([lindex $point 1] - $x0) / $step)) == $column} {
        lappend members $point
      }
    }
    set direction [expr {$column % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 2 $members] {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

# source_net feeds the first flop's SI. sink is a block terminal or an
# instance pin; it is taken off its present net (a tie in the RTL) and
# joined to the last flop's QN.
proc stitch_chain {name source_net sink flops chain_file} {
  set block [ord::get_db_block]
  if {[llength $flops] == 0} {
    error "scan chain $name has no flops"
  }

  set old_net [$sink getNet]
  if {$old_net ne "NULL"} {
    $sink disconnect
    remove_dead_tie $old_net
  }

  set previous $source_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${name}_[$flop getId]"]
      $output connect $previous
    }
  }
  $sink connect $previous

  set length [llength $flops]
  puts $chain_file "chain $name length $length inversions $length source [$source_net getName] sink [sink_name $sink]"
  foreach flop $flops {
    puts $chain_file "  [$flop getName]"
  }
  puts "scan chain $name: $length flops"
}

proc sink_name {sink} {
  if {[string match "*dbBTerm*" $sink]} {
    return [$sink getName]
  }
  return "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
}

# A tie cell whose net has no load left after stitching is removed.
proc remove_dead_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The clock port that a flop's CLK reaches back to, through buffers,
# inverters and clock gates.
proc clock_root {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage: D comes, through buffers or inverters, from a reset port or a
# flop of the other clock
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {core_rst_n mgmt_rst_n}} {
        return 1
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set name [[$driver getMaster] getName]
    if {[string match SDFH* $name]} {
      return [expr {[clock_root $driver] ne $clock}]
    }
    if {![regexp {^(INV|BUF)} $name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

