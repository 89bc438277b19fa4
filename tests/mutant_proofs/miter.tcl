# Miter of the slice against one mutant, written as an AIGER file for the model checker
# usage: yosys -c tests/mutant_proofs/miter.tcl -- MUTANT OUTPUT.aig
set mutant [lindex $argv 0]
set output [lindex $argv 1]
set here [file dirname [info script]]
set models [glob $here/models/*.v]

# mutants, as the sign-off mutant list describes them
proc selected {selection} {
  set file [file rootname $::output].select
  yosys select -write $file {*}$selection
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

proc cell_of {selection} {
  set cells [selected "urr_slice_mutant/$selection"]
  if {[llength $cells] != 1} {
    error "mutation site '$selection' gives [llength $cells] cells: $cells"
  }
  return [lindex [split [lindex $cells 0] /] 1]
}

proc apply_mutant {number} {
  switch $number {
    3 {
      yosys mutate -mode inv -module urr_slice_mutant \
        -cell {g_lane[7].u_lane.u_regfile.u_write_gate.u_icg} -port SE -portbit 0
    }
    14 {
      set and [cell_of {w:g_lane[3].u_lane.s3_report_data %ci4 t:$and %i w:g_lane[3].u_lane.s4_data %co1 %i}]
      yosys mutate -mode const0 -module urr_slice_mutant -cell $and -port A -portbit 35
    }
    17 {
      set and [cell_of {w:g_lane[0].u_lane.s3_report_data %ci4 t:$and %i w:g_lane[0].u_lane.s4_data %co1 %i}]
      yosys mutate -mode const0 -module urr_slice_mutant -cell $and -port B -portbit 25
    }
    19 {
      set driver [cell_of {w:g_table[0].g_copy[1].g_half[1].table_match %ci1 c:* %i}]
      yosys mutate -mode const1 -module urr_slice_mutant -cell $driver -port Y -portbit 0
    }
    default {
      error "no mutation is described for mutant $number"
    }
  }
}

# slice with the macros and clock gates as boxes
foreach model $models {
  yosys read_verilog -lib $model
}
yosys read_slang --top urr_slice --single-unit --ignore-timing --ignore-assertions \
  rtl/common/urr_pkg.sv rtl/common/urr_clock_gate.sv rtl/common/urr_sync.sv \
  rtl/slice/urr_desc_ram.sv rtl/slice/urr_regfile.sv rtl/slice/urr_slice.sv rtl/slice/urr_slice_lane.sv
yosys hierarchy -top urr_slice
yosys proc
yosys flatten
yosys opt_clean

# mutated copy
yosys setattr -mod -unset top urr_slice
yosys copy urr_slice urr_slice_mutant
apply_mutant $mutant

# macro and clock gate models
yosys delete =ICGx2_ASAP7_75t_R =fakeregfile_128x64 =fakeram7_64x28 =regfile_tracked
foreach model $models {
  yosys read_verilog $model
}
yosys hierarchy
yosys proc
yosys flatten urr_slice urr_slice_mutant
yosys opt_clean -purge

# Both slices read the same free words. The macro models record every access,
# and the recorded accesses are compared as outputs.
yosys expose -input w:*.free_read_data
yosys expose w:*.access_*

# miter, zero start, one global clock
yosys miter -equiv -flatten urr_slice urr_slice_mutant miter
yosys hierarchy -top miter
yosys memory_map
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none {t:$dlatch} {t:$_DLATCH_*}
yosys select -assert-none {t:*dff* %x:+[CLK] w:* %i w:in_core_clk %d}
yosys formalff -clk2ff

# functional mode
yosys delete -input w:in_scan_en
yosys connect -set in_scan_en 1'b0
yosys setundef -undriven -zero
yosys setundef -init -zero
yosys dffunmap
yosys opt -fast
yosys techmap
yosys opt -fast
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit $output
