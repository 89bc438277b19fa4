# Runs the model checker on one miter and checks its verdict against the expected one
# usage: tclsh tests/mutant_proofs/check.tcl pdr|induction proved|counterexample MITER.aig RESULT SECONDS
lassign $argv engine expected miter result seconds
set name [file rootname [file tail $miter]]
set log [file rootname $result].log
set reduced [file rootname $result].reduced.aig
set start [clock milliseconds]

# Signal correspondence merges the registers that match in both designs first.
set prepare "read_aiger $miter; strash; scleanup; &get; &scorr; &put; write_aiger -s $reduced"
switch $engine {
  pdr {
    set script "$prepare; pdr -T [expr {$seconds - 20}]"
  }
  induction {
    # base case over more frames than the induction may use
    set script "$prepare; bmc3 -F 12; ind -F 10"
  }
  default {
    puts stderr "$name: unknown engine $engine"
    exit 1
  }
}

set env(TMPDIR) /tmp
if {[catch {exec timeout $seconds yosys-abc -c $script > $log 2>@1} failure]} {
  puts stderr "$name: the model checker did not finish ($failure), see $log"
  exit 1
}
set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]

set handle [open $log]
set text [read $handle]
close $handle

# A miter that correspondence alone proves is left with no register and a
# constant zero output, on which pdr reports no verdict.
proc proved_by_correspondence {reduced} {
  set handle [open $reduced]
  set header [split [gets $handle]]
  set output [gets $handle]
  close $handle
  lassign $header format variables inputs latches outputs gates
  return [expr {$format eq "aig" && $latches == 0 && $gates == 0 && $outputs == 1 && $output eq "0"}]
}

set verdict undecided
set detail ""
if {[regexp {asserted in frame (\d+)} $text -> frame]} {
  set verdict counterexample
  set detail "at cycle $frame"
} elseif {$engine eq "pdr" && [regexp {Property proved} $text]} {
  set verdict proved
  set detail "by pdr"
} elseif {$engine eq "pdr" && [file exists $reduced] && [proved_by_correspondence $reduced]} {
  set verdict proved
  set detail "by signal correspondence"
} elseif {$engine eq "induction" && [regexp {No output asserted in 12 frames} $text]
          && [regexp {Networks are equivalent} $text]} {
  set verdict proved
  set detail "by 12-cycle base case and induction"
}

set line [format "%-16s %-15s %-36s %8.1f s" $name $verdict $detail $elapsed]
puts $line
if {$verdict ne $expected} {
  puts stderr "$name: expected $expected, got $verdict, see $log"
  exit 1
}
set handle [open $result w]
puts $handle $line
close $handle
