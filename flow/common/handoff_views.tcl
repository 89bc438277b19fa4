# Parasitics, netlists and constraints of a routed level for chip integration

source [file join [file dirname [info script]] handoff_setup.tcl]
source $flow_dir/../tools/extraction.tcl

set block [ord::get_db_block]
set design [$block getName]
if {$design ne $::env(LEVEL)} {
  error "$database holds $design, not $::env(LEVEL)"
}
set out_dir $::env(RESULTS_DIR)
file mkdir $out_dir

switch $::env(HANDOFF_VIEW) {
  spef {
    # ASAP7's rules hold one RC model, so the three corners' files carry the
    # same wires. Each is still extracted in a session of its own.
    set spef $out_dir/${design}_$corner.spef
    file delete $spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    if {![file exists $spef] || [file size $spef] == 0} {
      error "no parasitics written to $spef"
    }
    puts "$design $corner: $spef, [file size $spef] bytes"
  }

  netlist {
    # Physical cells: fillers, taps and decaps, which carry no logic
    set physical {}
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        dict set physical $name 1
        incr count
      }
    }
    if {$count == 0} {
      error "$design has no fillers or taps, so it is not a finished layout"
    }
    write_verilog -remove_cells [dict keys $physical] $out_dir/$design.v
    write_verilog -include_pwr_gnd $out_dir/${design}_physical.v
    puts "$design: $count physical cells of [dict size $physical] kinds left out of $design.v"
  }

  sdc {
    # The budgets count from the mean clock arrival of this corner, as
    # sign-off picks it, so the wires are extracted before the SDC is read.
    set ::clock_tree_built 1
    use_extraction_rules $platform_dir/rcx_patterns.rules
    extract_routed_wires
    set mode $::env(VIEW_MODE)
    read_constraints $mode 1 0
    set sdc $out_dir/${design}_${mode}_$corner.sdc
    write_sdc -digits 4 $sdc
    puts "$design $mode $corner: $sdc"
  }

  default {
    error "unknown view '$::env(HANDOFF_VIEW)', expected spef, netlist or sdc"
  }
}
