# Netlist and extracted parasitics of a routed level, one corner per session

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/platform.tcl
source $root/flow/common/closing.tcl

set database $::env(MEASURE_DB)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
if {![file readable $database]} {
  error "missing database $database"
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]
set wanted $::env(MEASURE_LEVEL)
if {[info exists ::env(MEASURE_DESIGN)] && $::env(MEASURE_DESIGN) ne ""} {
  set wanted $::env(MEASURE_DESIGN)
}
if {$design ne $wanted} {
  puts "$database holds $design, not $wanted"
  exit 1
}

# Routed nets
# Extraction of a net without wires gives it no resistance and no wire load,
# so a database that is not routed through is refused.
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
if {[llength $unrouted] > 0} {
  puts "$design: [llength $unrouted] connected nets have no wires (first [lindex $unrouted 0]), $routed have"
  exit 1
}

# Extraction
# The platform's rules hold one model, so both corners' files come out the
# same. They are still written apart, one session each, so that a kit with a
# model per corner needs only define_process_corner here.
set_upper_layer_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

file mkdir $out_dir
set spef $out_dir/${design}_$corner.spef
file delete $spef
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  puts "$design: no parasitics written to $spef"
  exit 1
}

# Fillers and taps have no timing view.
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$design.v
puts "$design $corner: $routed routed nets, $spef"
