# urr_top metal-only ECO: the gates of the edit lists go onto free spare
# cells nearest the cells they connect, and existing pins move to other nets.
# No cell is added, removed, moved or resized. The changed nets leave this
# session without wires, for the held-wire route.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl
source $flow_dir/urr_top/eco_route.tcl
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_um $::env(SPARE_REACH_UM)

# Spare kinds by cell name, as the spare clusters hold them
set spare_kinds {
  SDFH register XOR2 xor AO22 select NAND2 nand NOR2 nor AOI22 aoi OAI22 oai
  BUF buffer INV inverter TIELO tie
}

proc kind_of {master} {
  foreach {prefix kind} $::spare_kinds {
    if {[string match ${prefix}* [$master getName]]} {
      return $kind
    }
  }
  return other
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Free spares
# A spare is free while its output has no load and each input sits on a net
# that a tie cell drives.
proc tied_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [kind_of [[$iterm getInst] getMaster]] eq "tie"} {
      return 1
    }
  }
  return 0
}

proc is_free_spare {inst} {
  if {![string match spare_* [plain [$inst getName]]]} {
    return 0
  }
  if {[kind_of [$inst getMaster]] in {tie other}} {
    return 0
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {![tied_net $net]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[is_free_spare $inst]} {
    dict lappend free [kind_of [$inst getMaster]] $inst
  }
}
foreach kind [lsort [dict keys $free]] {
  puts "spare eco: [llength [dict get $free $kind]] free spares of kind $kind"
}

# Edit lists
#   gate NAME KIND PIN=NET ...   a new gate on a free spare of the kind
#   connect CELL PIN NET         an existing cell's pin moves to the net
# A net that the design lacks is made.
set gates {}
set connects {}
foreach file [split $::env(ECO_EDITS)] {
  set in [open $file]
  set number 0
  foreach line [split [read $in] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      gate {
        if {[llength $words] < 4} {
          error "spare eco: $file:$number: a gate needs a name, a kind and its pins: $line"
        }
        set pins [dict create]
        foreach word [lrange $words 3 end] {
          if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} {
            error "spare eco: $file:$number: not PIN=NET: $word"
          }
          dict set pins $pin $net
        }
        lappend gates [dict create name [lindex $words 1] kind [lindex $words 2] pins $pins where $file:$number]
      }
      connect {
        if {[llength $words] != 4} {
          error "spare eco: $file:$number: connect takes a cell, a pin and a net: $line"
        }
        lappend connects [list {*}[lrange $words 1 3] $file:$number]
      }
      default {
        error "spare eco: $file:$number: unknown edit: $line"
      }
    }
  }
  close $in
}
if {[llength $gates] + [llength $connects] == 0} {
  error "spare eco: the edit lists ($::env(ECO_EDITS)) hold no edit"
}

# Target of each gate
# The mean place of the existing cells on its nets; a gate that only meets
# other new gates takes the mean of their targets in a second pass.
proc net_cells {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_free_spare $inst] && [kind_of [$inst getMaster]] ne "tie"} {
      lappend points [center_of $inst]
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set targets [dict create]
foreach pass {1 2} {
  foreach gate $gates {
    set name [dict get $gate name]
    if {[dict exists $targets $name]} {
      continue
    }
    set points {}
    dict for {pin net} [dict get $gate pins] {
      lappend points {*}[net_cells $net]
      if {$pass == 2} {
        foreach other $gates {
          set other_name [dict get $other name]
          if {$other_name ne $name && $net in [dict values [dict get $other pins]] \
              && [dict exists $targets $other_name]} {
            lappend points [dict get $targets $other_name]
          }
        }
      }
    }
    if {[llength $points] > 0} {
      dict set targets $name [mean_point $points]
    }
  }
}

# Mapping
# Each gate takes the nearest free spare of its kind. A gate with none
# within reach stops the stage, since a farther spare would need a longer
# wire than the change was judged on.
set reach [expr {round($reach_um * $dbu)}]
set mapping {}
foreach gate $gates {
  set name [dict get $gate name]
  set kind [dict get $gate kind]
  if {![dict exists $targets $name]} {
    error "spare eco: [dict get $gate where]: gate $name meets no placed cell"
  }
  lassign [dict get $targets $name] x y
  set best ""
  set best_distance 0
  if {[dict exists $free $kind]} {
    foreach spare [dict get $free $kind] {
      lassign [center_of $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  set where [format "(%.1f, %.1f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {$best eq ""} {
    error "spare eco: no free spare of kind $kind for gate $name at $where"
  }
  if {$best_distance > $reach} {
    error [format "spare eco: no free spare of kind %s within %.0f um of gate %s at %s; the nearest, %s, is %.1f um away" \
      $kind $reach_um $name $where [plain [$best getName]] [expr {double($best_distance) / $dbu}]]
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  lappend mapping [list $gate $best [expr {double($best_distance) / $dbu}] $where]
}

# Edits
set pins_before [pin_snapshot]
proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "spare eco: new net $name"
  }
  return $net
}

# The spares and their tie nets are kept from repair by a don't-touch
# mark, which also blocks an edit, so the mark comes off what is edited.
proc move_pin {iterm net_name} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [net_named $net_name]
  $net setDoNotTouch 0
  $iterm connect $net
}

foreach entry $mapping {
  lassign $entry gate spare
  set given [lsort [dict keys [dict get $gate pins]]]
  set own {}
  foreach iterm [signal_iterms $spare] {
    lappend own [[$iterm getMTerm] getName]
  }
  if {$given ne [lsort $own]} {
    error "spare eco: [dict get $gate where]: gate [dict get $gate name] names pins {$given}, its kind has {[lsort $own]}"
  }
  $spare setDoNotTouch 0
  dict for {pin net} [dict get $gate pins] {
    move_pin [$spare findITerm $pin] $net
  }
}

foreach connect $connects {
  lassign $connect cell pin net where
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "spare eco: $where: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare eco: $where: cell $cell has no pin $pin"
  }
  if {[$inst isDoNotTouch]} {
    error "spare eco: $where: cell $cell is marked don't-touch"
  }
  move_pin $iterm $net
}

# Drivers
# Every net that the edits touched has one driver, or none and no load.
set changed [unwire_changed_nets $pins_before]
foreach name $changed {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    error "spare eco: net $name has $drivers drivers and $loads loads after the edits"
  }
}

# Report
set out [open $results/spare_mapping.txt w]
puts $out [format "%-24s %-9s %-24s %-22s %10s %10s %9s" gate kind spare cell x_um y_um from_um]
foreach entry $mapping {
  lassign $entry gate spare distance
  lassign [center_of $spare] x y
  puts $out [format "%-24s %-9s %-24s %-22s %10.3f %10.3f %9.1f" [dict get $gate name] [dict get $gate kind] \
    [plain [$spare getName]] [[$spare getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance]
}
puts $out ""
puts $out "nets without wires: [llength $changed]"
foreach name [lsort $changed] {
  puts $out "  [plain $name]"
}
close $out
puts "spare eco: [llength $mapping] gates on spares, [llength $connects] pins moved, [llength $changed] nets without wires"

check_placement
write_def $results/5_spare_placed.def
