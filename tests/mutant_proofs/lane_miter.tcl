# Lane pair for mutant 94, written as an AIGER file for the model checker
# usage: yosys -c tests/mutant_proofs/lane_miter.tcl -- ZERO_PARTNER OUTPUT.aig
set zero_partner [lindex $argv 0]
set output [lindex $argv 1]
set here [file dirname [info script]]
set models [glob $here/models/*.v]

# lanes with the macros and clock gates as boxes
foreach model $models {
  yosys read_verilog -lib $model
}
yosys read_slang --top lane_merge_miter -G ZERO_PARTNER=$zero_partner --single-unit --ignore-timing --ignore-assertions \
  rtl/common/urr_clock_gate.sv rtl/slice/urr_regfile.sv rtl/slice/urr_slice_lane.sv \
  $here/lane_merge_miter.sv
yosys hierarchy -top lane_merge_miter
yosys proc
yosys flatten
yosys opt_clean

# macros with the tracked row
yosys delete -input {w:*_tracked_write*}
foreach lane {u_gold u_mutant} {
  set macro "lane_merge_miter/$lane.u_regfile.u_macro"
  yosys select -assert-count 1 $macro
  yosys chtype -set regfile_tracked $macro
  yosys cd lane_merge_miter
  set role [expr {$lane eq "u_gold" ? "gold" : "mutant"}]
  yosys connect -port "$lane.u_regfile.u_macro" tracked_row tracked_row
  yosys connect -port "$lane.u_regfile.u_macro" tracked_word tracked_word
  yosys connect -port "$lane.u_regfile.u_macro" tracked_write ${role}_tracked_write
  yosys connect -port "$lane.u_regfile.u_macro" tracked_write_word ${role}_tracked_write_word
  yosys cd ..
}
yosys delete =ICGx2_ASAP7_75t_R =fakeregfile_128x64 =fakeram7_64x28 =regfile_tracked
foreach model $models {
  yosys read_verilog $model
}
yosys hierarchy -top lane_merge_miter
yosys proc
yosys flatten
yosys opt_clean -purge

# Each macro reads its own free words, so the two lanes need not agree on any
# row but the tracked one.
yosys expose -input w:*.free_read_data

# one global clock, zero start
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none {t:$dlatch} {t:$_DLATCH_*}
yosys select -assert-none {t:*dff* %x:+[CLK] w:* %i w:clk %d}
yosys formalff -clk2ff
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
