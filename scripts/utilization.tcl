# Slice utilization, and the channels between neighbouring slices of each row at the top

source [file join [file dirname [info script]] flat_design.tcl]

set channel_limit 12.0
set planned_utilization 62.0

set block [read_level_db]
set database $::env(MEASURE_DB)
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
say "$level in $database, core [format "%.2f x %.2f um" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]"

# Area by kind
# Utilization counts standard cells, taps included, and macros (at the top
# the slices too) over the core. Fillers and decaps are left out. Spare
# cells take their sites like any cell and count, shown on a row of their own.
set areas [dict create cells 0.0 spares 0.0 taps 0.0 blocks 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set kind blocks
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match spare_* [string map {\\ ""} [$inst getName]]]} {
    set kind spares
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
dict with areas {}
set utilization [expr {100.0 * ($cells + $spares + $taps + $blocks) / $core_area}]

say ""
say [format "%-22s %12s %8s" kind "area um2" share]
say [format "%-22s %12.1f %7.1f%%" "standard cells" $cells [expr {100.0 * $cells / $core_area}]]
say [format "%-22s %12.1f %7.1f%%" "spare cells" $spares [expr {100.0 * $spares / $core_area}]]
say [format "%-22s %12.1f %7.1f%%" taps $taps [expr {100.0 * $taps / $core_area}]]
say [format "%-22s %12.1f %7.1f%%" [expr {$top_level ? "slices" : "macros"}] $blocks [expr {100.0 * $blocks / $core_area}]]
say [format "%-22s %12.1f %7.1f%%" "core" $core_area 100.0]
say ""

if {!$top_level} {
  say [format "utilization %.1f%% (the plan's starting value %.0f%%), spare cells %.2f%% of the core" \
    $utilization $planned_utilization [expr {100.0 * $spares / $core_area}]]
  finish
}

# Spine and west region
# The top's own cells sit in the core outside the slices.
set free_area [expr {$core_area - $blocks}]
say [format "top cells, spares and taps over the core outside the slices: %.1f%%" \
  [expr {100.0 * ($cells + $spares + $taps) / $free_area}]]

# Channels
# Each row is the slices that share a lower edge, in order of x. The spine
# between the rows is no channel.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "urr_slice"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [string map {\\ ""} [$inst getName]] [$inst getOrient]]
}
set slices [llength [concat {*}[dict values $rows]]]
verdict "slice rows" [expr {$slices == $slice_count && [dict size $rows] == 2}] "$slices slices in [dict size $rows] rows"

say ""
say [format "%-8s %-24s %-24s %10s" row west east "channel um"]
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -integer -index 0 [dict get $rows $y]]
  set name [expr {$y == [lindex [lsort -integer [dict keys $rows]] 0] ? "south" : "north"}]
  for {set i 1} {$i < [llength $row]} {incr i} {
    lassign [lindex $row [expr {$i - 1}]] west_low west_high west_name west_orient
    lassign [lindex $row $i] east_low east_high east_name east_orient
    set width [expr {($east_low - $west_high) / $dbu}]
    say [format "%-8s %-24s %-24s %10.3f" $name "$west_name $west_orient" "$east_name $east_orient" $width]
    verdict "channel $name $i" [expr {$width >= 0 && $width <= $channel_limit}] \
      [format "%.3f um (at most %.0f)" $width $channel_limit]
  }
}
finish
