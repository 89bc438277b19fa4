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

# Free and used spares
# A spare other than a tie cell is used when its output drives a net. Used
# spares get a highlight group of their own, drawn over the free ones.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match spare_* $name] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used $name
      break
    }
  }
}
select -type Inst -name spare_* -highlight 0
foreach name $used {
  select -type Inst -name $name -highlight 4
}
puts "spare picture: [llength $used] used spares"

# Changed nets
set nets {}
if {[info exists ::env(PICTURE_NETS)]} {
  set nets $::env(PICTURE_NETS)
}
foreach name $nets {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    puts "spare picture: no net $name"
    exit 1
  }
  select -type Net -name $name -highlight 1
}
puts "spare picture: [llength $nets] nets drawn"

# The offscreen window often fails its first images, so try a few times.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
# a part of the die, in microns: x1 y1 x2 y2
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 2000.0}]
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
