# urr_top power grid: rails and M5/M6 straps outside the slices, M7 straps over
# the whole die onto the slices' M6 pins, and a dense M8/M9 mesh for the bumps

source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and west region
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M5 offset puts two straps of each supply into the channel between
# columns 1 and 2, where the clock tree's middle sits. With one strap there,
# the rails ran up to 3.4 um to their only via stack.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.44
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Whole die
# The M7 pitch is a sixteenth of the slice column pitch (172.368 um), so that
# every slice sees the same straps, and the offset puts a VDD and VSS pair
# over the middle of each slice (x = 104.166 um + n x 172.368 um). Sign-off's
# drop analysis draws each slice's current at the middle of its M6 pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 10.773 -offset 5.821

# M8 and M9 carry power only. Both stay within the kit's 2 um maximum width,
# and the M9 pitch divides 50 um, so every bump column lands on a strap.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0

# The default via arrays from M6 up break the cut spacing rules, so the cut
# pitch is given for M6-M7 and M8-M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are the M6 straps; the top's M7 straps land on them.
define_pdn_grid -name slices -macro -cells urr_slice -halo 2 -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
