# Layout picture of the clock tree, drawn by OpenROAD's GUI from the DEF: the
# drawn trunk, taps and leaf buffers, the builder's buffers and the delay
# buffers, each group in its own colour, over the placed cells

source [file join [file dirname [info script]] .. flow common platform.tcl]

set extra_lefs {}
if {[info exists ::env(BLOCK_LEFS)]} {
  set extra_lefs $::env(BLOCK_LEFS)
}
read_physical_views $extra_lefs
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false

# Buffer groups
set groups {clk_* 1 clkbuf* 4 *_delay* 2 port_clock_delay* 2}
set counts {}
foreach {pattern colour} $groups {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
    }
  }
  if {$count > 0} {
    select -type Inst -name $pattern -highlight $colour
  }
  lappend counts "$pattern $count"
}
puts "clock picture: [join $counts {, }]"
if {[lindex [lsearch -inline -glob $counts {clkbuf* *}] 1] == 0} {
  puts "clock picture: no clock buffers in $::env(PICTURE_DEF)"
  exit 1
}

# The offscreen window often fails its first images, so try a few times.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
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
