# urr_slice power grid: M1/M2 rails, M5/M6 straps, supply pins on M6

source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps on the macro row
# The rows in a channel are cut short by the macros' halos, so only the M5
# straps that cross a channel feed them, and the clock's leaf buffers gather
# there. The M5 pitch is a fifth of the pair pitch, which puts two VDD/VSS
# strap pairs in every channel, half a pitch either side of its middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend pin_edges [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  }
}
set pin_edges [lsort -integer $pin_edges]
set pair_pitch [expr {[lindex $pin_edges 2] - [lindex $pin_edges 0]}]
set m5_pitch [expr {$pair_pitch / 5}]
set m5_width 0.12
set m5_spacing 0.072
set middle [expr {([lindex $pin_edges 0] + [lindex $pin_edges 1]) / 2}]
set first [expr {$middle - $m5_pitch / 2 - round(($m5_width + $m5_spacing) / 2 * $dbu)}]
set m5_offset [expr {($first - [[$block getCoreArea] xMin]) % $m5_pitch}]
if {$pair_pitch % 5 != 0 || $m5_offset < round($m5_width / 2 * $dbu)} {
  error "M5 straps do not fit the macro row: pair pitch $pair_pitch, offset $m5_offset"
}

# Standard cells
# The M6 straps are the supply pins that the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch [expr {double($m5_pitch) / $dbu}] -offset [expr {double($m5_offset) / $dbu}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro, reached from the M5 straps.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_64x28} \
  -halo 2 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
