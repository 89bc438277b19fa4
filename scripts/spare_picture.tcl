# Layout picture with the spare cells highlighted, drawn by OpenROAD's GUI from the DEF

source [file join [file dirname [info script]] .. flow common platform.tcl]

set extra_lefs {}
if {[info exists ::env(BLOCK_LEFS)]} {
  set extra_lefs $::env(BLOCK_LEFS)
}
read_physical_views $extra_lefs
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
select -type Inst -name spare_* -highlight 0

# The offscreen window often fails its first images, so try a few times.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {[lindex $area 2] / 2000.0}]
file delete $::env(PICTURE)
for {set try 0} {$try < 5 && ![file exists $::env(PICTURE)]} {incr try} {
  gui::fit
  save_image -area $area -resolution $resolution $::env(PICTURE)
}
if {![file exists $::env(PICTURE)]} {
  puts "no picture written"
  exit 1
}
exit
