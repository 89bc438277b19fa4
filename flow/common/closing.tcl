# Figures and settings shared by the clock tree, routing and finishing stages

set stage_start [clock seconds]

# The platform prices clock wires at 51 ohm/um. The trees route on M5, which
# has 19, so the builder would otherwise pad the tree for a wire it never gets.
proc set_clock_wire_model {} {
  set_wire_rc -clock -layer M5
}

# The platform gives M8 and M9 no resistance, which stops extraction and drop
# analysis. These are the extraction rules' values, with M7's capacitance.
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# SRAMs, and at the top the slices
proc macro_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  return $cells
}

proc register_clock_pins {} {
  set blocks {}
  foreach cell [macro_cells] {
    dict set blocks [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $blocks [get_full_name [get_property $pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach cell [macro_cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# min and max of the mid arrival (average of early and late) over pins, in ps
proc arrival_range {pins corner} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set middle [expr {($early + $late) / 2.0}]
    set low [expr {min($low, $middle)}]
    set high [expr {max($high, $middle)}]
  }
  return [list $low $high]
}

proc scene_of {corner} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $corner} {
      return $scene
    }
  }
  error "no scene $corner"
}

# Area by kind. Hold buffers are the ones that hold repair names hold*.
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  set hold 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]] \
      || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  return [list $cells $total $hold $slvt]
}

# One line of figures for a stage, in ps and um2, added to stage_figures.txt
proc record_stage {stage {extra {}}} {
  set figures {}
  foreach corner [stage_corners] {
    set scene [scene_of $corner]
    lappend figures [format "%s setup %.1f/%.1f hold %.1f/%.1f" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  lassign [cell_figures] cells area hold slvt
  lappend figures [format "cells %d area %.0f hold_buffers %.1f%% slvt %.1f%%" $cells $area \
    [expr {100.0 * $hold / $area}] [expr {100.0 * $slvt / $cells}]]
  lappend figures {*}$extra
  lappend figures "runtime [expr {[clock seconds] - $::stage_start}] s"
  set line "$stage: [join $figures {, }]"
  puts $line
  set file $::env(RESULTS_DIR)/stage_figures.txt
  set lines {}
  if {[file exists $file]} {
    set in [open $file]
    foreach old [split [string trimright [read $in] \n] \n] {
      if {![string match "$stage:*" $old]} {
        lappend lines $old
      }
    }
    close $in
  }
  lappend lines $line
  set out [open $file w]
  puts $out [join [lsort $lines] \n]
  close $out
}

# Scan shift figures of a stage, as a line of their own ("STAGE shift:"),
# under sign-off's shift constraints. Call it after the stage's last write
# and last func report. The first set_mode drops the func constraints, since
# read_sdc only adds to them and func's false paths on the scan ports would
# hide the chains' first links. The parasitics stay.
proc record_shift_stage {stage} {
  set_mode shift
  if {[llength [all_clocks]] > 0} {
    error "record_shift_stage: func constraints still in force at $stage"
  }
  read_constraints shift 1 0
  record_stage "$stage shift"
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
}

# Clock figures at the slow corner: insertion range at registers and macros
proc clock_figures {} {
  set figures {}
  foreach corner [stage_corners] {
    lassign [arrival_range [register_clock_pins] $corner] low high
    set text [format "%s clock registers %.0f-%.0f" $corner $low $high]
    set macros [macro_clock_pins]
    if {[llength $macros] > 0} {
      lassign [arrival_range $macros $corner] low high
      append text [format " macros %.0f-%.0f" $low $high]
    }
    lappend figures $text
  }
  return $figures
}

# Global route with the congestion report written afresh. The router writes
# the report only where gcell edges overflow, so a missing file means none.
proc route_globally {report args} {
  file delete $report
  global_route -congestion_report_file $report {*}$args
  if {![file exists $report]} {
    return "overflow 0"
  }
  set in [open $report]
  set text [read $in]
  close $in
  set edges 0
  set tracks 0
  foreach {match count} [regexp -all -inline {congestion:([0-9]+)} $text] {
    incr edges
    incr tracks $count
  }
  return "overflow $tracks tracks on $edges edges"
}

# markers in a report of the router's checker
proc count_markers {report} {
  set in [open $report]
  set count [regexp -all {violation type} [read $in]]
  close $in
  return $count
}
