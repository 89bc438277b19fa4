# Share of hold buffers and of SLVT cells at one level, from its final database

source [file join [file dirname [info script]] flat_design.tcl]

set hold_limit 7.0
set slvt_limit 35.0

set block [read_level_db]
set database $::env(MEASURE_DB)
set dbu [$block getDbUnitsPerMicron]
say "$level standard cells in $database"

# Cells
# Macros, slices, taps, fillers and decaps are left out. Hold buffers are
# the ones that hold repair names hold*.
# Spare cells are counted apart and left out of the shares, because they
# are no part of the function and would thin both shares by their area.
set figures [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 slvt_cells 0 slvt_area 0.0 \
  spare_cells 0 spare_area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [string map {\\ ""} [$inst getName]]]} {
    dict incr figures spare_cells
    dict set figures spare_area [expr {[dict get $figures spare_area] + $area}]
    continue
  }
  dict incr figures cells
  dict set figures area [expr {[dict get $figures area] + $area}]
  if {[string match hold* [$inst getName]]} {
    dict incr figures hold_cells
    dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr figures slvt_cells
    dict set figures slvt_area [expr {[dict get $figures slvt_area] + $area}]
  }
}
dict with figures {}
if {$cells == 0} {
  verdict cells 0 "no standard cells in $database"
  finish
}

set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_by_count [expr {100.0 * $slvt_cells / $cells}]
set slvt_by_area [expr {100.0 * $slvt_area / $area}]

say ""
say [format "%-14s %8s %12s %8s" kind cells "area um2" "share"]
say [format "%-14s %8d %12.1f" "all but spares" $cells $area]
say [format "%-14s %8d %12.1f %7.1f%% of all cells' area" spares $spare_cells $spare_area \
  [expr {100.0 * $spare_area / ($area + $spare_area)}]]
say [format "%-14s %8d %12.1f %7.1f%% of area" "hold buffers" $hold_cells $hold_area $hold_share]
say [format "%-14s %8d %12.1f %7.1f%% of cells, %.1f%% of area" SLVT $slvt_cells $slvt_area $slvt_by_count $slvt_by_area]
say ""
verdict "hold buffers" [expr {$hold_share < $hold_limit}] [format "%.1f%% of cell area (under %.0f%%)" $hold_share $hold_limit]
verdict "SLVT by count" [expr {$slvt_by_count <= $slvt_limit}] [format "%.1f%% of cells (at most %.0f%%)" $slvt_by_count $slvt_limit]
verdict "SLVT by area" [expr {$slvt_by_area <= $slvt_limit}] [format "%.1f%% of cell area (at most %.0f%%)" $slvt_by_area $slvt_limit]
finish
