# Clock arrival at each slice's port registers, macros and flops and at the spine's port registers, and the hold side of the slice's port budgets

source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit 650.0
set slice_skew_limit 60.0
set block_skew_limit 120.0
set corners {slow fast}

set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
}
say "$level flat, $mode mode, clock arrival in ps (mid of early and late unless named)"
read_flat_design $corners $mode

# Sinks
# Flops are the edge-triggered registers on core_clk. Clock gates are no
# sinks of the tree, and the SRAMs count by their clock pins.
set macro_classes {fakeregfile_128x64 fakeram7_64x28}
set flops {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell ref_name] in $macro_classes || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  dict set flops [get_full_name $cell] [get_full_name $pin]
}
set macro_pins {}
foreach class $macro_classes {
  foreach cell [get_cells -hierarchical -filter "ref_name == $class"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        dict lappend macro_pins $class [get_full_name $pin]
      }
    }
  }
}

# Port groups of the slice
# Each group has one budget in the slice's constraints. scan_en is held by
# case analysis and core_clk is the clock, so neither is a group.
set port_groups {
  op_*             input  {op_valid op_kind* op_data*}
  rst_n            input  {rst_n}
  scan_in          input  {scan_in*}
  rsp_*/init_done  output {rsp_valid rsp_tag* rsp_data* init_done}
  scan_out         output {scan_out*}
}

proc group_pins {k direction patterns} {
  set prefix [slice_prefix $k]
  if {$prefix eq ""} {
    set pins [get_ports -filter "direction == $direction"]
  } else {
    set pins [get_pins -of_objects [get_cells [string trimright $prefix /]] -filter "direction == $direction"]
  }
  set found {}
  foreach pin $pins {
    set name [file tail [get_full_name $pin]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

# Port registers
# The flops that a group's pins reach through logic alone, inside the slice
# or on the spine. Ports, clock gates and macros are left out.
proc register_clock_pins {pins toward} {
  global flops
  if {[llength $pins] == 0} {
    return {}
  }
  if {$toward eq "fanin"} {
    set reached [get_fanin -to $pins -flat -startpoints_only]
  } else {
    set reached [get_fanout -from $pins -flat -endpoints_only]
  }
  set found {}
  foreach pin $reached {
    if {[llength [get_ports -quiet [get_full_name $pin]]] > 0 && [llength [get_pins -quiet [get_full_name $pin]]] == 0} {
      continue
    }
    set cell [get_full_name [get_property $pin instance]]
    if {[dict exists $flops $cell]} {
      dict set found [dict get $flops $cell] 1
    }
  }
  return [dict keys $found]
}

# inside: the slice's own registers; outside: the spine's
proc port_registers {k direction patterns side} {
  set pins [group_pins $k $direction $patterns]
  set toward [expr {($direction eq "input") == ($side eq "inside") ? "fanout" : "fanin"}]
  return [register_clock_pins $pins $toward]
}

# Arrivals
# {early late} at each pin and corner, read once.
set arrival_cache {}

proc arrival_of {pin corner} {
  global arrival_cache
  if {![dict exists $arrival_cache $pin $corner]} {
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} {
      error "core_clk does not reach $pin at the $corner corner"
    }
    dict set arrival_cache $pin $corner $arrival
  }
  return [dict get $arrival_cache $pin $corner]
}

proc mid_of {pin corner} {
  lassign [arrival_of $pin $corner] early late
  return [expr {($early + $late) / 2.0}]
}

proc range_of {pins corner} {
  set values [lmap pin $pins {mid_of $pin $corner}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc row {position group pins} {
  global corners
  if {[llength $pins] == 0} {
    error "$position: no $group"
  }
  set line [format "%-10s %-28s %6d" $position $group [llength $pins]]
  foreach corner $corners {
    lassign [range_of $pins $corner] low high
    append line [format " %8.1f %8.1f %6.1f" $low $high [expr {$high - $low}]]
  }
  say $line
}

proc prefixed {pins prefix} {
  set found {}
  foreach pin $pins {
    if {[string equal -length [string length $prefix] $prefix $pin]} {
      lappend found $pin
    }
  }
  return $found
}

# Table
set all_pins [concat [dict values $flops] {*}[dict values $macro_pins]]
set header [format "%-10s %-28s %6s" position group pins]
foreach corner $corners {
  append header [format " %8s %8s %6s" "$corner min" "$corner max" skew]
}
say ""
say $header

set slice_sinks {}
set slice_flops {}
set slice_port_registers {}
set spine_port_registers {}
for {set k 0} {$k < $slice_count} {incr k} {
  set prefix [slice_prefix $k]
  set label [slice_label $k]
  foreach direction {input output} {
    set inside {}
    set outside {}
    foreach {group group_direction patterns} $port_groups {
      if {$group_direction ne $direction} {
        continue
      }
      set registers [port_registers $k $direction $patterns inside]
      lappend inside {*}$registers
      if {$top_level} {
        set registers [port_registers $k $direction $patterns outside]
        dict set spine_port_registers $k $group $registers
        lappend outside {*}$registers
      }
    }
    set inside [lsort -unique $inside]
    dict set slice_port_registers $k $direction $inside
    row $label "$direction port registers" $inside
    if {$top_level} {
      row $label "spine registers, ${direction}s" [lsort -unique $outside]
    }
  }
  set sinks {}
  foreach class $macro_classes {
    set pins [prefixed [dict get $macro_pins $class] $prefix]
    row $label $class $pins
    lappend sinks {*}$pins
  }
  set own_flops [prefixed [dict values $flops] $prefix]
  dict set slice_flops $k $own_flops
  lappend sinks {*}$own_flops
  row $label "all flops and macros" $sinks
  dict set slice_sinks $k $sinks
}
if {$top_level} {
  set spine {}
  dict for {cell pin} $flops {
    if {[slice_of $pin] < 0} {
      lappend spine $pin
    }
  }
  row spine "flops" $spine
  row block "all flops and macros" $all_pins
}

# Targets
# Mid arrivals, at both corners.
say ""
foreach corner $corners {
  for {set k 0} {$k < $slice_count} {incr k} {
    lassign [range_of [dict get $slice_sinks $k] $corner] low high
    verdict "skew [slice_label $k] $corner" [expr {$high - $low <= $slice_skew_limit}] \
      [format "%.1f ps (at most %.0f), insertion %.1f ps" [expr {$high - $low}] $slice_skew_limit $high]
  }
  lassign [range_of $all_pins $corner] low high
  set late_high [tcl::mathfunc::max {*}[lmap pin $all_pins {lindex [arrival_of $pin $corner] 1}]]
  verdict "insertion $corner" [expr {$high <= $insertion_limit}] \
    [format "%.1f ps to the latest flop or macro clock pin (at most %.0f), %.1f ps late" $high $insertion_limit $late_high]
  if {$top_level} {
    verdict "skew block $corner" [expr {$high - $low <= $block_skew_limit}] \
      [format "%.1f ps (at most %.0f)" [expr {$high - $low}] $block_skew_limit]
  }
}

# Core port skew
# The registers behind the top's core_clk ports, against the mean arrival of
# the spine's flops, as sign-off measures port skew at the slow corner. The
# project's own goal is 33 ps, inside the specification's 37 ps.
if {$top_level} {
  set port_skew_goal 33.0
  set core_ports {
    input  {ul_evt_valid ul_evt_data* dl_evt_valid dl_evt_data* rpt_tready}
    output {ul_evt_ready dl_evt_ready rpt_tvalid rpt_tdata* rpt_tlast rpt_tuser}
  }
  set port_flops {}
  foreach {direction patterns} $core_ports {
    set pins [get_ports $patterns]
    lappend port_flops {*}[register_clock_pins $pins [expr {$direction eq "input" ? "fanout" : "fanin"}]]
  }
  set port_flops [lsort -unique $port_flops]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $spine {mid_of $pin slow}]] / [llength $spine]}]
  set worst 0.0
  set where ""
  foreach pin $port_flops {
    set off [expr {abs([mid_of $pin slow] - $mean)}]
    if {$off > $worst} {
      set worst $off
      set where $pin
    }
  }
  verdict "core port skew slow" [expr {[llength $port_flops] > 0 && $worst <= $port_skew_goal}] \
    [format "%.1f ps at %s from the spine's mean of %.1f ps, %d port registers (goal at most %.0f)" \
      $worst $where $mean [llength $port_flops] $port_skew_goal]
}

if {!$top_level} {
  finish
}

# Clock paths
# The pins from a register's clock pin back to the clock port, one wire or
# cell arc a step. Where two paths part is the last pin they share, whose
# early and late arrival the timer takes back as common path pessimism.
set clock_path_cache {}

proc clock_path {pin} {
  global clock_path_cache
  set path {}
  while 1 {
    if {[dict exists $clock_path_cache $pin]} {
      lappend path {*}[dict get $clock_path_cache $pin]
      break
    }
    lappend path $pin
    if {[llength [get_pins -quiet $pin]] == 0} {
      break
    }
    set back {}
    foreach other [get_fanin -to [get_pins $pin] -flat -pin_levels 1] {
      if {[get_full_name $other] ne $pin} {
        lappend back [get_full_name $other]
      }
    }
    # The walk stops at register clock pins, so step over their wire here.
    if {[llength $back] == 0} {
      set net [get_nets -of_objects [get_pins $pin]]
      set back [lmap driver [get_pins -quiet -of_objects $net -filter "direction == output"] {get_full_name $driver}]
    }
    if {[llength $back] != 1} {
      error "the clock path of $pin has [llength $back] pins one step back"
    }
    set pin [lindex $back 0]
  }
  for {set at 0} {$at < [llength $path]} {incr at} {
    dict set clock_path_cache [lindex $path $at] [lrange $path $at end]
  }
  return $path
}

proc branch_point {pin other} {
  set theirs [clock_path $other]
  foreach node [clock_path $pin] {
    if {$node in $theirs} {
      return $node
    }
  }
  return ""
}

# Hold side of the budgets
# A budget counts from the slice's mean clock arrival. Flat, the clocks of a
# spine register and of the slice part at a branch point of the top's tree,
# and below it the timer takes the early derate on one branch and the late
# one on the other. For an input, the slice may count on the data changing
# no earlier than
#   (spine output early - branch early) - (slice pin late - branch late) - (slice mean early - slice pin early)
# after its own reference, where the spine register's output counts its own
# clock-to-output. For an output, the spine register needs the data to stay
# until
#   (spine late - branch late) - (slice pin early - branch early) - (slice mean late - slice pin late)
# after it, and the output's -min is the negative of that. The top's wires
# and logic, less its registers' hold time, are the top's share, which it
# sees through the slice's view. The 8 ps of hold uncertainty stand in both
# levels' constraints and are left out here.
proc mean_arrival {pins corner} {
  set early 0.0
  set late 0.0
  foreach pin $pins {
    lassign [arrival_of $pin $corner] pin_early pin_late
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
  }
  return [list [expr {$early / [llength $pins]}] [expr {$late / [llength $pins]}]]
}

# earliest change, rising or falling, at a register's outputs
proc output_change {register corner} {
  set earliest ""
  foreach pin [get_pins -of_objects [get_property [get_pins $register] instance] -filter "direction == output"] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach {-> time} [regexp -all -inline {\(core_clk \^\) [rf] ([-0-9.]+):} $text] {
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
    }
  }
  if {$earliest eq ""} {
    error "no arrival at the outputs of $register at the $corner corner"
  }
  return $earliest
}

say ""
say "hold side of the slice's port budgets in ps: the -min that each position allows"
say "spine: the register's output, early, for inputs and its clock, late, for outputs; mean: early for inputs, late for outputs"
say [format "%-16s %-8s %-6s %7s %7s %7s %7s %7s %7s %7s  %s" group position corner spine "branch" "" "pin" "" mean "-min" "spine register, branch point"]
say [format "%-16s %-8s %-6s %7s %7s %7s %7s %7s %7s %7s" "" "" "" "" early late early late "" ""]
set derived {}
foreach {group direction patterns} $port_groups {
  foreach corner $corners {
    for {set k 0} {$k < $slice_count} {incr k} {
      set registers [dict get $spine_port_registers $k $group]
      if {[llength $registers] == 0} {
        error "[slice_label $k]: no spine register at $group"
      }
      set entry [get_pins -of_objects [get_nets "[slice_prefix $k]core_clk"] -filter "direction == input"]
      if {[llength $entry] != 1} {
        error "[slice_label $k]: core_clk enters [llength $entry] cells"
      }
      set entry [get_full_name $entry]
      lassign [arrival_of $entry $corner] entry_early entry_late
      lassign [mean_arrival [dict get $slice_flops $k] $corner] mean_early mean_late
      set worst ""
      foreach register $registers {
        set branch [branch_point $register $entry]
        if {$branch eq ""} {
          error "$register and [slice_label $k] share no clock buffer"
        }
        lassign [arrival_of $branch $corner] branch_early branch_late
        if {$direction eq "input"} {
          set change [output_change $register $corner]
          set allowed [expr {($change - $branch_early) - ($entry_late - $branch_late) - ($mean_early - $entry_early)}]
          set shown [list $change $branch_early $branch_late $entry_early $entry_late $mean_early]
        } else {
          set spine_late [lindex [arrival_of $register $corner] 1]
          set allowed [expr {-(($spine_late - $branch_late) - ($entry_early - $branch_early) - ($mean_late - $entry_late))}]
          set shown [list $spine_late $branch_early $branch_late $entry_early $entry_late $mean_late]
        }
        if {$worst eq "" || $allowed < [lindex $worst 0]} {
          set worst [list $allowed $register $branch $shown]
        }
      }
      lassign $worst allowed register branch shown
      say [format "%-16s %-8s %-6s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s, %s" $group [slice_label $k] $corner {*}$shown $allowed \
        [file dirname $register] [file dirname $branch]]
      if {![dict exists $derived $group] || $allowed < [dict get $derived $group]} {
        dict set derived $group $allowed
      }
    }
  }
}

# Budgets in the slice's constraints
# The file is read in an interpreter of its own with its commands stubbed,
# so that the -min of every slice port can be compared with what this
# layout allows.
proc budget_minimums {file mode} {
  set reader [interp create]
  $reader eval {
    set minimums {}
    proc unknown {args} {
      return ""
    }
    proc get_ports {args} {
      return [concat {*}[lsearch -all -inline -not -glob $args -*]]
    }
    proc record_delay {direction arguments} {
      global minimums
      set at [lsearch $arguments -min]
      if {$at >= 0} {
        foreach port [lindex $arguments end] {
          lappend minimums [list $direction $port [lindex $arguments [expr {$at + 1}]]]
        }
      }
    }
    proc set_input_delay {args} {
      record_delay input $args
    }
    proc set_output_delay {args} {
      record_delay output $args
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc source {args} {
      return ""
    }
  }
  $reader eval [list set mode $mode]
  $reader eval {set scan_en_free 0}
  set channel [open $file]
  set text [read $channel]
  close $channel
  $reader eval $text
  set minimums [$reader eval {set minimums}]
  interp delete $reader
  return $minimums
}

# the -min that the file sets last on a port, or nothing
proc port_minimum {minimums direction name} {
  set value ""
  foreach entry $minimums {
    lassign $entry entry_direction pattern minimum
    if {$entry_direction eq $direction && [string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      set value $minimum
    }
  }
  return $value
}

# SLICE_SDC puts other slice constraints in place of the committed ones.
set slice_sdc $root/constraints/urr_slice.sdc
if {[info exists ::env(SLICE_SDC)] && $::env(SLICE_SDC) ne ""} {
  set slice_sdc $::env(SLICE_SDC)
}
set slice_sdc [required_file $slice_sdc]
say ""
say "hold side of $slice_sdc against this layout"
foreach mode {func shift} {
  set minimums [budget_minimums $slice_sdc $mode]
  foreach {group direction patterns} $port_groups {
    set values {}
    foreach pin [group_pins 0 $direction $patterns] {
      set name [file tail [get_full_name $pin]]
      set value [port_minimum $minimums $direction $name]
      if {$value eq ""} {
        error "urr_slice.sdc, $mode mode: no -min on $name"
      }
      lappend values $value
    }
    set budget [tcl::mathfunc::max {*}$values]
    set allowed [dict get $derived $group]
    verdict "hold budget $group $mode" [expr {$budget <= $allowed}] \
      [format "%s -min %s ps on %d ports, this layout allows at most %.1f" $direction $budget [llength $values] $allowed]
  }
}
finish
