# Pin placement of the tops from a committed pin plan

# Places every pin of the block where the pin plan puts it. Each pin takes
# its layer and centre from the plan and the shape that the pin placer gives
# that layer, flush with its edge. A port that the plan leaves out, a plan
# line that names no port, a pin off its edge or an unreadable line stops the
# floorplan.
proc place_pins_from_plan {pin_plan} {
  global block dbu die_width die_height
  # pin shape of each layer: depth from the edge and width along it, in
  # database units, and the far end's extra unit where the width is odd
  set pin_shapes {M4 {84 24} M5 {84 24} M6 {69 32} M7 {69 32}}
  set die_height_dbu [expr {round($die_height * $dbu)}]
  set die_width_dbu [expr {round($die_width * $dbu)}]
  set channel [open $pin_plan r]
  set edge {}
  set placed [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(north|south|west|east) edge} $line -> edge]} {
      continue
    }
    # the supply straps that follow are the power grid's, not pins to place
    if {[string match "supply pins*" $line]} {
      break
    }
    if {[string trim $line] eq "" || [string match "#*" $line] || [string match "*order*name*" $line]} {
      continue
    }
    if {![regexp {^\s*(\d+)\s+(\S+)\s+(input|output)\s+(M\d)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line \
          -> order name direction layer x y]} {
      error "pin plan: unreadable line '$line'"
    }
    if {$edge eq ""} {
      error "pin plan: pin $name before any edge"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin plan: $name is no port of [$block getName]"
    }
    if {[string tolower [$bterm getIoType]] ne $direction} {
      error "pin plan: $name is an [string tolower [$bterm getIoType]], the plan says $direction"
    }
    if {[dict exists $placed $name]} {
      error "pin plan: $name twice"
    }
    if {![dict exists $pin_shapes $layer]} {
      error "pin plan: $name on $layer, which has no pin shape here"
    }
    lassign [dict get $pin_shapes $layer] depth width
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set half [expr {$width / 2}]
    switch $edge {
      west {
        set along [expr {round($y * $dbu)}]
        set box [list 0 [expr {$along - $half}] $depth [expr {$along + $half}]]
        set off [expr {abs($x * $dbu - $depth / 2.0)}]
      }
      north {
        set along [expr {round($x * $dbu)}]
        set box [list [expr {$along - $half}] [expr {$die_height_dbu - $depth}] [expr {$along + $half}] $die_height_dbu]
        set off [expr {abs($y * $dbu - ($die_height_dbu - $depth / 2.0))}]
      }
      south {
        set along [expr {round($x * $dbu)}]
        set box [list [expr {$along - $half}] 0 [expr {$along + $half}] $depth]
        set off [expr {abs($y * $dbu - $depth / 2.0)}]
      }
      default {
        error "pin plan: $name on the $edge edge, which has no pins"
      }
    }
    # the plan's centre lies on the shape's middle, to its rounding
    if {$off > 1.0} {
      error "pin plan: $name at ($x, $y) is not flush with the $edge edge for a $layer pin"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer {*}$box
    $bpin setPlacementStatus FIRM
    dict set placed $name $edge
  }
  close $channel
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $placed [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pin plan: [llength $missing] ports without a place: [lrange $missing 0 9]"
  }
  puts "pins: [dict size $placed] placed from the pin plan"
}
