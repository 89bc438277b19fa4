# Clock arrival from the core_clk pin at each slice's port registers, macros and flops, and at the spine flops

source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit 650.0
set slice_skew_limit 60.0
set block_skew_limit 120.0
set corners {slow fast}

say "$level flat, func mode, mid clock arrival (average of early and late) in ps"
read_flat_design $corners func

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

# Port registers
# The flops that a slice's data ports reach through logic alone: those whose
# input an input port drives, and those that drive an output port. Scan and
# clock ports are left out, and clock gates and macros end the search.
set data_ports {rst_n op_valid op_kind* op_data* rsp_valid rsp_tag* rsp_data* init_done}

proc port_nets {prefix direction} {
  global data_ports
  set nets {}
  if {$prefix eq ""} {
    set ports [get_ports -filter "direction == $direction"]
  } else {
    set ports [get_pins -of_objects [get_cells [string trimright $prefix /]] -filter "direction == $direction"]
  }
  foreach port $ports {
    set name [file tail [get_full_name $port]]
    foreach pattern $data_ports {
      if {[string match $pattern $name]} {
        lappend nets [get_nets ${prefix}$name]
        break
      }
    }
  }
  return $nets
}

proc stops_search {cell} {
  set name [get_property $cell ref_name]
  return [expr {$name in $::macro_classes || [string match ICG* $name]}]
}

proc port_registers {nets direction} {
  global flops
  set found {}
  set seen {}
  set far [expr {$direction eq "input" ? "output" : "input"}]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    # loads of an input's net, the driver of an output's
    foreach pin [get_pins -of_objects $net -filter "direction == $far"] {
      set cell [get_property $pin instance]
      set cell_name [get_full_name $cell]
      if {[dict exists $flops $cell_name]} {
        dict set found $cell_name 1
        continue
      }
      if {[stops_search $cell]} {
        continue
      }
      foreach next_pin [get_pins -of_objects $cell -filter "direction == $direction"] {
        set next [get_nets -of_objects $next_pin]
        if {$next ni {"" NULL}} {
          lappend nets $next
        }
      }
    }
  }
  return [dict keys $found]
}

# Arrivals
proc arrival_table {pins} {
  set table {}
  foreach pin $pins {
    foreach corner $::corners {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} {
        error "core_clk does not reach $pin at the $corner corner"
      }
      lassign $arrival early late
      dict set table $pin $corner [expr {($early + $late) / 2.0}]
      dict set table $pin ${corner}_late $late
    }
  }
  return $table
}

proc range_of {table pins key} {
  set values [lmap pin $pins {dict get $table $pin $key}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set all_pins [concat [dict values $flops] {*}[dict values $macro_pins]]
set arrivals [arrival_table $all_pins]

proc row {position group pins} {
  global arrivals
  if {[llength $pins] == 0} {
    error "$position: no $group"
  }
  lassign [range_of $arrivals $pins slow] slow_low slow_high
  lassign [range_of $arrivals $pins fast] fast_low fast_high
  say [format "%-10s %-24s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $position $group [llength $pins] \
    $slow_low $slow_high [expr {$slow_high - $slow_low}] $fast_low $fast_high]
}

# Table
say ""
say [format "%-10s %-24s %6s %8s %8s %8s %8s %8s" position group pins "slow min" "slow max" skew "fast min" "fast max"]
set slice_sinks {}
for {set k 0} {$k < $slice_count} {incr k} {
  set prefix [slice_prefix $k]
  set label [slice_label $k]
  set in_flops [port_registers [port_nets $prefix input] output]
  set out_flops [port_registers [port_nets $prefix output] input]
  row $label "input port registers" [lmap cell $in_flops {dict get $flops $cell}]
  row $label "output port registers" [lmap cell $out_flops {dict get $flops $cell}]
  set sinks {}
  foreach class $macro_classes {
    set pins {}
    foreach pin [dict get $macro_pins $class] {
      if {[string equal -length [string length $prefix] $prefix $pin]} {
        lappend pins $pin
      }
    }
    row $label $class $pins
    lappend sinks {*}$pins
  }
  dict for {cell pin} $flops {
    if {[string equal -length [string length $prefix] $prefix $pin]} {
      lappend sinks $pin
    }
  }
  row $label "all flops and macros" $sinks
  dict set slice_sinks $k $sinks
}
if {$level eq "urr_top"} {
  set spine {}
  dict for {cell pin} $flops {
    if {![string match g_slice* $pin]} {
      lappend spine $pin
    }
  }
  row spine "flops" $spine
  row block "all flops and macros" $all_pins
}

# Targets, slow corner
say ""
for {set k 0} {$k < $slice_count} {incr k} {
  lassign [range_of $arrivals [dict get $slice_sinks $k] slow] low high
  verdict "skew [slice_label $k]" [expr {$high - $low <= $slice_skew_limit}] \
    [format "%.1f ps (at most %.0f), insertion %.1f ps" [expr {$high - $low}] $slice_skew_limit $high]
}
lassign [range_of $arrivals $all_pins slow] low high
lassign [range_of $arrivals $all_pins slow_late] late_low late_high
verdict insertion [expr {$high <= $insertion_limit}] \
  [format "%.1f ps to the latest flop or macro clock pin (at most %.0f), %.1f ps late" $high $insertion_limit $late_high]
if {$level eq "urr_top"} {
  verdict "skew block" [expr {$high - $low <= $block_skew_limit}] \
    [format "%.1f ps (at most %.0f)" [expr {$high - $low}] $block_skew_limit]
}
finish
