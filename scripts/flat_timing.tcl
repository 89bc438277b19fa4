# Flat setup and hold of a level at one corner and mode, with extracted parasitics

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] .. tools timing_model.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
say "$level flat, $mode mode, $corner corner"
read_flat_design [list $corner] $mode

proc worst_path {delay args} {
  return [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0]
}

# Timing model
# Sign-off times each input of a gate on its own, as OpenROAD's timer does.
# The layout tool by default also delays (late) or hastens (early) an arc where the
# gate's other inputs carry the same signal and switch with it, and it does
# so unevenly: in the routed top it slowed four gates of one path in slice
# copy 0 by 4 to 15 ps, at equal arrivals, slews, loads and parasitics, and
# not in the seven other copies nor in the slice alone. The checks below take
# sign-off's model; the reading with inputs switching together is reported
# first, for each position, as a note.
proc position_of {pin} {
  set k [slice_of [get_full_name $pin]]
  if {$k >= 0} {
    return "slice $k"
  }
  return [expr {$::design eq "urr_slice" ? "urr_slice" : "outside the slices"}]
}

proc worst_by_position {delay} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
    set where [position_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $where] || $slack < [dict get $worst $where]} {
      dict set worst $where $slack
    }
  }
  return $worst
}

foreach {delay check} {max setup min hold} {
  set by_position [worst_by_position $delay]
  if {[dict size $by_position] == 0} {
    say "note: with inputs that switch together (the layout tool's default, not sign-off's), no $check slack under 50 ps"
    continue
  }
  set parts {}
  foreach where [lsort [dict keys $by_position]] {
    lappend parts [format "%s %.1f" $where [dict get $by_position $where]]
  }
  say "note: with inputs that switch together (the layout tool's default, not sign-off's), worst $check slack under 50 ps by position, in ps: [join $parts {, }]"
}
time_gate_inputs_apart
say "timing model: each input of a gate on its own, as sign-off times"
say ""

proc slack_of {path} {
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

proc failing_ends {delay} {
  return [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}

# Whole level
foreach {delay check} {max setup min hold} {
  set slack [slack_of [worst_path $delay]]
  if {$slack eq ""} {
    verdict $check 0 "no constrained path"
    continue
  }
  verdict $check [expr {$slack >= 0}] [format "worst slack %.1f ps, %d failing endpoints" $slack [failing_ends $delay]]
}

# Port budgets
# The SDC counts port budgets from the register nearest the mean clock
# arrival. At the top that is the spine's registers, as in the top's own
# runs, where the slices are views (see flat_design.tcl).
say ""
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pin ""
  if {[info commands at_mean_arrival] ne ""} {
    set reference [at_mean_arrival $clock_name]
    set at [lsearch $reference -reference_pin]
    if {$at >= 0} {
      set pin [lindex $reference [expr {$at + 1}]]
    }
  }
  set all {}
  set own {}
  foreach register [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_property $register instance]
    if {[regexp {^(ICG|fakeram|fakeregfile)} [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_arrival $register $corner $clock_name]
    if {$arrival eq ""} {
      continue
    }
    set middle [expr {[tcl::mathop::+ {*}$arrival] / 2.0}]
    lappend all $middle
    if {[slice_of [get_full_name $register]] < 0} {
      lappend own $middle
    }
  }
  if {[llength $all] == 0} {
    continue
  }
  set line [format "%s budgets count from %s, mean arrival %.1f ps over %d flops" $clock_name \
    [expr {$pin eq "" ? "the clock edge" : [get_full_name $pin]}] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all]]
  if {$top_level && [llength $own] > 0 && [llength $own] < [llength $all]} {
    append line [format ", %.1f ps over the %d outside the slices" [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [llength $own]]
  }
  say $line
}
foreach {name option ports} [list "from input ports" -from [all_inputs] "to output ports" -to [all_outputs]] {
  set row {}
  foreach delay {max min} {
    set slack [slack_of [worst_path $delay $option $ports]]
    lappend row [expr {$slack eq "" ? "-" : [format "%.1f ps" $slack]}]
  }
  say "worst $name: setup [lindex $row 0], hold [lindex $row 1]"
}

# Spine to slice
# Every path that enters a copy through its data inputs (spine register to
# slice register) or leaves it through its outputs (slice register to spine
# register), timed under the one set of slice budgets that every copy was
# built with. One path per endpoint.
# The project's own goal for hold on every spine-to-slice path
set spine_hold_goal 5.0

if {$top_level} {
  proc boundary_pins {k direction} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells [string trimright [slice_prefix $k] /]] -filter "direction == $direction"] {
      if {[file tail [get_full_name $pin]] ni {core_clk scan_en}} {
        lappend pins $pin
      }
    }
    return $pins
  }

  proc boundary_paths {pins delay} {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return [list [llength $paths] $worst]
  }

  say ""
  say [format "%-8s %-14s %10s %10s %10s %10s" position direction "setup ends" "setup" "hold ends" "hold"]
  set results {}
  foreach {direction title} {input "spine to slice" output "slice to spine"} {
    for {set k 0} {$k < $slice_count} {incr k} {
      set pins [boundary_pins $k $direction]
      set row [list [slice_label $k] $title]
      foreach {delay check} {max setup min hold} {
        lassign [boundary_paths $pins $delay] count worst
        dict lappend results $direction,$check [list $k $count $worst]
        lappend row $count [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
      }
      say [format "%-8s %-14s %10s %10s %10s %10s" {*}$row]
    }
  }
  foreach {direction title} {input "spine to slice" output "slice to spine"} {
    foreach check {setup hold} {
      set total 0
      set worst ""
      set empty {}
      foreach entry [dict get $results $direction,$check] {
        lassign $entry k count slack
        incr total $count
        if {$count == 0} {
          lappend empty $k
        } elseif {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $k]
        }
      }
      if {[llength $empty] > 0} {
        verdict "$title $check" 0 "no timed path at slice [join $empty {, }]"
      } else {
        lassign $worst slack k
        verdict "$title $check" [expr {$slack >= 0}] \
          [format "worst slack %.1f ps at slice %d, %d endpoints over %d positions" $slack $k $total $slice_count]
        if {$direction eq "input" && $check eq "hold"} {
          verdict "$title hold goal" [expr {$slack >= $spine_hold_goal}] \
            [format "worst slack %.1f ps, goal at least %.1f ps" $slack $spine_hold_goal]
        }
      }
    }
  }
}

# Worst paths
foreach delay {max min} {
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1]
  say $text
  with_output_to_variable text [list report_checks -path_delay $delay -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1]
  say $text
}
finish
