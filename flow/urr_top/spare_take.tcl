# A copy of a routed top without the free spares that an ECO's first gate
# took or could take: every spare of its kind within a box around the spare
# that the mapping chose, for the test of the mapping's reach

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set in [open $::env(SPARE_MAPPING)]
gets $in
lassign [regexp -all -inline {\S+} [gets $in]] gate kind spare cell x y
close $in
if {$spare eq "" || ![string is double -strict $x]} {
  error "spare take: no gate in $::env(SPARE_MAPPING)"
}
set box [expr {$::env(SPARE_BOX_UM) * $dbu}]
set x [expr {$x * $dbu}]
set y [expr {$y * $dbu}]

set taken 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match spare_*_${kind}_* $name]} {
    continue
  }
  set bbox [$inst getBBox]
  set inst_x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
  set inst_y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
  if {abs($inst_x - $x) + abs($inst_y - $y) <= $box} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr taken
  }
}
if {$taken == 0} {
  error "spare take: no spare of kind $kind near $spare"
}
puts "spare take: $taken spares of kind $kind within $::env(SPARE_BOX_UM) um of $spare taken away"
write_db $::env(OUT)
