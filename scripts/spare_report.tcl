# Spare cells of a routed level, read from its DEF in OpenROAD

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/platform.tcl

set level $::env(LEVEL)

# A wrapper's instances start with its prefix, u_top. in the four-slice top.
set prefix ""
if {[info exists ::env(INSTANCE_PREFIX)]} {
  set prefix $::env(INSTANCE_PREFIX)
}
set controller_name ${prefix}u_snapshot_ctrl

set extra_lefs {}
if {[info exists ::env(BLOCK_LEFS)] && $::env(BLOCK_LEFS) ne ""} {
  set extra_lefs $::env(BLOCK_LEFS)
}
read_physical_views $extra_lefs
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc kind_of {master} {
  foreach {pattern kind} {
    ^(SDF|DFF) register ^(XOR|XNOR) xor ^NAND nand ^NOR nor ^AOI aoi ^OAI oai
    ^(AO|MUX) select ^INV inverter ^BUF buffer ^TIE tie
  } {
    if {[regexp $pattern $master]} {
      return $kind
    }
  }
  return other
}

proc area_of {master} {
  return [expr {[$master getWidth] / $::dbu * [$master getHeight] / $::dbu}]
}

proc state_count {states kind state} {
  return [expr {[dict exists $states $kind,$state] ? [dict get $states $kind,$state] : 0}]
}

# Cells
# Standard cells as the cell shares count them: no macros, slices, taps,
# fillers or decaps.
set cell_area 0.0
set block_area 0.0
set spares {}
set controller {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + [area_of $master]}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[string match spare_* $name]} {
    lappend spares $inst
  } elseif {[string match $controller_name.* $name] || [string match $controller_name/* $name]} {
    lappend controller $inst
  }
}

# Ties and use
# A spare whose output drives a net is used, and its inputs must have left
# the tie net. A spare with an open output is free when every input sits on
# a net driven by a spare tie cell and holding only spares, and half-used
# otherwise.
proc on_tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set ties 0
  foreach other [$net getITerms] {
    set other_inst [$other getInst]
    if {![string match spare_* [plain_name $other_inst]]} {
      return 0
    }
    if {[$other isOutputSignal] && [kind_of [[$other_inst getMaster] getName]] eq "tie"} {
      incr ties
    }
  }
  return [expr {$ties == 1}]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [plain_name $net]}]
}

set untied {}
set left_tied {}
set driven {}
set unfixed {}
set state [dict create]
set use [dict create]
foreach inst $spares {
  set name [plain_name $inst]
  set kind [kind_of [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    lappend unfixed $name
  }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$kind ne "tie" && $net ne "NULL"} {
        lappend driven $name/$pin
        lappend outputs $net
      }
    } else {
      lappend inputs $pin $net
    }
  }

  set left 0
  set input_nets {}
  foreach {pin net} $inputs {
    set tied [on_tie_net $net]
    lappend input_nets $pin=[net_name $net]
    if {[llength $outputs] > 0 && ($tied || $net eq "NULL")} {
      lappend left_tied $name/$pin
      incr left
    } elseif {[llength $outputs] == 0 && !$tied} {
      lappend untied $name/$pin
      incr left
    }
  }

  if {[llength $outputs] == 0} {
    dict set state $name [expr {$left ? "half" : "free"}]
    continue
  }
  dict set state $name used
  set loads 0
  foreach net $outputs {
    foreach other [$net getITerms] {
      incr loads [$other isInputSignal]
    }
    incr loads [llength [$net getBTerms]]
  }
  dict set use $name [list $kind [join [lmap net $outputs {net_name $net}] ,] $loads $left $input_nets]
}

# Report
set out [open $::env(SPARE_REPORT) w]
puts $out "spare cells of $level in $::env(SPARE_DEF)"
puts $out ""
puts $out [format "%-10s %6s %10s %6s %6s" kind cells "area um2" used free]
set counts [dict create]
set areas [dict create]
set states [dict create]
foreach inst $spares {
  set master [$inst getMaster]
  set kind [kind_of [$master getName]]
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + [area_of $master]}]
  dict incr states $kind,[dict get $state [plain_name $inst]]
  dict incr states all,[dict get $state [plain_name $inst]]
}
set spare_area 0.0
foreach kind [lsort [dict keys $counts]] {
  puts $out [format "%-10s %6d %10.2f %6d %6d" $kind [dict get $counts $kind] [dict get $areas $kind] \
    [state_count $states $kind used] [state_count $states $kind free]]
  set spare_area [expr {$spare_area + [dict get $areas $kind]}]
}
puts $out [format "%-10s %6d %10.2f %6d %6d" all [llength $spares] $spare_area \
  [state_count $states all used] [state_count $states all free]]
puts $out ""
set free_area [expr {$core_area - $block_area}]
puts $out [format "standard cells %.1f um2, spares %.2f%% of them; core outside the macros %.1f um2, spares %.2f%% of it" \
  $cell_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] \
  $free_area [expr {100.0 * $spare_area / $free_area}]]
puts $out "spares not fixed: [llength $unfixed] [lrange $unfixed 0 4]"
puts $out "inputs not on a spare tie net: [llength $untied] [lrange $untied 0 4]"
puts $out "outputs connected: [llength $driven] [lrange $driven 0 4]"
puts $out "inputs of used spares left on a tie net or open: [llength $left_tied] [lrange $left_tied 0 4]"
if {[llength $controller] > 0} {
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  foreach inst $controller {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin] / $dbu)}]
    set y1 [expr {min($y1, [$box yMin] / $dbu)}]
    set x2 [expr {max($x2, [$box xMax] / $dbu)}]
    set y2 [expr {max($y2, [$box yMax] / $dbu)}]
  }
  puts $out [format "controller %s %d cells box %.3f %.3f %.3f %.3f" $controller_name [llength $controller] $x1 $y1 $x2 $y2]
}

# Used spares
puts $out ""
puts $out "used spares: [dict size $use]"
puts $out [format "%-22s %-9s %-22s %5s %4s  %s" name kind drives loads left inputs]
foreach name [lsort [dict keys $use]] {
  lassign [dict get $use $name] kind drives loads left inputs
  puts $out [format "%-22s %-9s %-22s %5d %4d  %s" $name $kind $drives $loads $left [join $inputs " "]]
}

puts $out ""
puts $out [format "%-22s %-22s %-9s %9s %9s  %s" name cell kind "x um" "y um" state]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  puts $out [format "%-22s %-22s %-9s %9.3f %9.3f  %s" [plain_name $inst] $master [kind_of $master] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
    [dict get $state [plain_name $inst]]]
}
close $out
puts "spare report written: [llength $spares] spares"
exit 0
