# Slew at every pin of the clock networks at one corner and mode, against the SDC's clock-path transition limit and the specification's clock-pin limit

source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)

# Limits
# Every set_max_transition that the SDC runs is recorded on its way to the
# timer. One on a clock without -data_path, or on the design, binds the
# clock network.
set transition_calls {}
rename ::sta::set_max_transition ::sta::set_max_transition_recorded
proc ::sta::set_max_transition {args} {
  lappend ::transition_calls $args
  uplevel 1 [list ::sta::set_max_transition_recorded {*}$args]
}
rename ::set_max_transition {}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

say "$level flat, $mode mode, $corner corner, late slew in ps, rise or fall"
read_flat_design [list $corner] $mode

proc clock_limit {clock} {
  set limit {}
  foreach call $::transition_calls {
    set flags [lsearch -all -inline -regexp $call {^-}]
    set values [lsearch -all -inline -not -regexp $call {^-}]
    set slew [lindex $values 0]
    set binds 0
    foreach object [concat {*}[lrange $values 1 end]] {
      switch [sta::object_type $object] {
        Clock {
          if {[get_name $object] eq $clock && "-data_path" ni $flags} {
            set binds 1
          }
        }
        Instance - Cell {
          set binds 1
        }
      }
    }
    if {$binds && ($limit eq "" || $slew < $limit)} {
      set limit $slew
    }
  }
  return $limit
}

# Clock network
# From each clock's source port through every cell whose output still
# carries the clock, so through buffers, inverters and clock gates, to the
# flops' and macros' clock pins.
proc clock_network {port} {
  set pins [list $port]
  set sinks {}
  set nets [list [get_nets -of_objects $port]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      # into a slice by the net inside its clock pin
      if {[get_property $pin is_hierarchical]} {
        lappend nets [get_nets [get_full_name $pin]]
        continue
      }
      lappend pins $pin
      set outputs {}
      foreach out [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
        if {[llength [get_property $out clocks]] > 0} {
          lappend outputs $out
        }
      }
      if {[llength $outputs] == 0} {
        lappend sinks $pin
      }
      foreach out $outputs {
        lappend pins $out
        set next [get_nets -of_objects $out]
        if {$next ni {"" NULL}} {
          lappend nets $next
        }
      }
    }
  }
  return [list $pins $sinks]
}

proc worst_slew {pins} {
  set worst -1.0
  set where ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# The specification's limit on flop and macro clock pins, at the typical
# corner alone, and the project's own goal inside it
set clock_pin_limits {typical 60.0}
set clock_pin_goals {typical 54.0}

proc pins_over {pins limit} {
  set count 0
  foreach pin $pins {
    if {[get_property $pin slew_max] > $limit} {
      incr count
    }
  }
  return $count
}

set networks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  lassign [clock_network $source] pins sinks
  set reached {}
  foreach pin $sinks {
    dict set reached [get_full_name $pin] 1
  }
  set missed 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} {
      incr missed
    }
  }
  verdict "$clock_name network" [expr {[llength $sinks] > 0 && $missed == 0}] \
    "[llength $pins] pins, [llength $sinks] clock pins reached, $missed register clock pins missed"
  dict set networks $clock_name [list $pins $sinks]
}

say ""
say [format "%-9s %-6s %-8s %7s %7s %10s  %s" clock mode corner pins sinks "worst" "at"]
dict for {clock_name network} $networks {
  lassign $network pins sinks
  lassign [worst_slew $pins] worst where
  lassign [worst_slew $sinks] worst_sink where_sink
  say [format "%-9s %-6s %-8s %7d %7d %10.1f  %s" $clock_name $mode $corner [llength $pins] [llength $sinks] $worst $where]
  say [format "%-9s %-6s %-8s %7s %7s %10.1f  %s (clock pins of flops and macros)" "" "" "" "" "" $worst_sink $where_sink]
  set limit [clock_limit $clock_name]
  if {$limit eq ""} {
    say "$clock_name: the SDC sets no transition limit on its clock network"
  } else {
    verdict "$clock_name slew" [expr {$worst <= $limit}] [format "worst %.1f ps at %s, limit %.1f ps" $worst $where $limit]
  }
  if {[dict exists $clock_pin_limits $corner]} {
    set pin_limit [dict get $clock_pin_limits $corner]
    verdict "$clock_name clock pins" [expr {$worst_sink <= $pin_limit}] \
      [format "worst %.1f ps at %s, %d of %d over %.0f ps" $worst_sink $where_sink \
        [pins_over $sinks $pin_limit] [llength $sinks] $pin_limit]
    set pin_goal [dict get $clock_pin_goals $corner]
    verdict "$clock_name clock pins goal" [expr {$worst_sink <= $pin_goal}] \
      [format "worst %.1f ps, %d of %d over the goal of %.0f ps" $worst_sink \
        [pins_over $sinks $pin_goal] [llength $sinks] $pin_goal]
  } else {
    set typical_limit [dict get $clock_pin_limits typical]
    say [format "%s: %d of %d clock pins over %.0f ps, no limit at the %s corner" $clock_name \
      [pins_over $sinks $typical_limit] [llength $sinks] $typical_limit $corner]
  }
}
finish
