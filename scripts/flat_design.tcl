# Report helpers, and the flat design of a level from its routed netlists and extracted parasitics

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/platform.tcl

# The level names the reports and the module the netlists. They differ where
# a level is an ECO of another (an ECO of the top holds urr_top).
set level $::env(MEASURE_LEVEL)
set design $level
if {[info exists ::env(MEASURE_DESIGN)] && $::env(MEASURE_DESIGN) ne ""} {
  set design $::env(MEASURE_DESIGN)
}
if {$design ni {urr_slice urr_top urr_top4}} {
  error "unknown module '$design' of level $level, expected urr_slice, urr_top or urr_top4"
}
set top_level [expr {$design ne "urr_slice"}]

# Slice copies of a top
# SLICE_COUNT gives their number (eight unless given) and INSTANCE_PREFIX
# what stands before g_slice in their names, which is u_top. in a wrapper.
set slice_count 1
set instance_prefix ""
if {$top_level} {
  set slice_count 8
  if {[info exists ::env(SLICE_COUNT)] && $::env(SLICE_COUNT) ne ""} {
    set slice_count $::env(SLICE_COUNT)
  }
  if {[info exists ::env(INSTANCE_PREFIX)]} {
    set instance_prefix $::env(INSTANCE_PREFIX)
  }
}
if {![string is integer -strict $slice_count] || $slice_count < 1} {
  error "slice count '$slice_count' of level $level is no positive number"
}

proc required_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

# Report
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file.new w]
set failures {}
set checks 0

proc say {text} {
  puts $::report $text
  puts $text
}

proc verdict {name ok detail} {
  say [format "%-4s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  incr ::checks
  if {!$ok} {
    lappend ::failures $name
  }
}

# The report takes its own name only once it is complete.
proc finish {} {
  global report report_file failures checks
  if {[llength $failures] > 0} {
    say "failed: [join $failures {, }]"
  } elseif {$checks == 0} {
    say "no limit applies"
  } else {
    say "all checks passed"
  }
  close $report
  file rename -force $report_file.new $report_file
  exit [expr {[llength $failures] > 0}]
}

# Final database of the level
proc read_level_db {} {
  set database [required_file $::env(MEASURE_DB)]
  read_db $database
  set block [ord::get_db_block]
  if {[$block getName] ne $::design} {
    error "$database holds [$block getName], not $::design"
  }
  return $block
}

# Slice copies
# The hierarchical name of each copy, with a slash, or nothing at the slice
# level itself.
proc slice_prefix {k} {
  if {$::design eq "urr_slice"} {
    return ""
  }
  return "${::instance_prefix}g_slice\[$k\].u_slice/"
}

# The copy that a hierarchical name lies in, or -1 outside the copies
proc slice_of {name} {
  set length [string length $::instance_prefix]
  if {![string equal -length $length $::instance_prefix $name]} {
    return -1
  }
  if {![regexp {^g_slice\[(\d+)\]\.u_slice/} [string range $name $length end] -> k]} {
    return -1
  }
  return $k
}

proc slice_label {k} {
  if {$::design eq "urr_slice"} {
    return "urr_slice"
  }
  return "slice $k"
}

# Design
# The netlists link from Liberty alone. Parasitics are read before the SDC,
# whose port budgets count from the clock's arrival, and the level's own file
# again after it, since set_load on the ports would otherwise not be timed.
proc read_flat_design {corners mode} {
  global root design slice_count top_level
  set slice_dir $::env(SLICE_EXTRACTED)
  read_timing_views {} $corners
  read_verilog [required_file $slice_dir/urr_slice.v]
  set own_spef {}
  if {$top_level} {
    set top_dir $::env(TOP_EXTRACTED)
    read_verilog [required_file $top_dir/$design.v]
  }
  if {![link_design -no_black_boxes $design]} {
    error "$design does not link from the timing views"
  }
  if {$top_level} {
    check_slice_copies
  }

  foreach corner $corners {
    set slice_spef [required_file $slice_dir/urr_slice_$corner.spef]
    if {$top_level} {
      for {set k 0} {$k < $slice_count} {incr k} {
        read_spef -corner $corner -path [string trimright [slice_prefix $k] /] $slice_spef
      }
      lappend own_spef $corner [required_file $top_dir/${design}_$corner.spef]
    } else {
      lappend own_spef $corner $slice_spef
    }
  }
  foreach {corner spef} $own_spef {
    read_spef -corner $corner $spef
  }

  # MEASURE_SDC puts other constraints in place of the level's own.
  set sdc $root/constraints/$design.sdc
  if {[info exists ::env(MEASURE_SDC)]} {
    set sdc $::env(MEASURE_SDC)
  }
  set ::env(SDC) [required_file $sdc]
  set ::clock_tree_built 1
  if {$top_level} {
    rename source ::measure_source
    proc source {args} {
      set result [uplevel 1 [list ::measure_source {*}$args]]
      if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
        spine_reference
      }
      return $result
    }
  }
  set failed [catch {read_constraints $mode 1 0} message options]
  if {$top_level} {
    rename source {}
    rename ::measure_source source
  }
  if {$failed} {
    return -options $options $message
  }
  if {$top_level && [info commands ::clock_arrival::all_sinks] eq ""} {
    error "$sdc did not source /opt/signoff/sdc.tcl, so the top's port budgets cannot count from the spine alone"
  }
  foreach {corner spef} $own_spef {
    read_spef -corner $corner $spef
  }
  check_annotation
}

# The netlist must hold the slice copies that the level is measured with,
# under the names that the copies' parasitics are read into.
proc check_slice_copies {} {
  set copies [get_cells -quiet -filter "ref_name == urr_slice" *]
  if {[llength $copies] != $::slice_count} {
    error "$::design holds [llength $copies] slice copies, measured with SLICE_COUNT $::slice_count"
  }
  for {set k 0} {$k < $::slice_count} {incr k} {
    set name [string trimright [slice_prefix $k] /]
    if {[llength [get_cells -quiet $name]] != 1} {
      error "$::design has no slice copy $name (INSTANCE_PREFIX '$::instance_prefix')"
    }
  }
}

# Reference of the top's port budgets
# The top's own runs read the slices as views, so its port budgets count from
# the spine's registers alone. Flat, the mean arrival would take in the
# slices' flops too and move the reference 25 ps earlier at the slow corner,
# so the helper leaves them out here, right after the top's SDC sources it.
proc spine_reference {} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "the sign-off helper has no ::clock_arrival::sinks, so the top's port budgets cannot count from the spine alone"
  }
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::all_sinks $clock] {
      dict for {pin time} $pins {
        if {[slice_of [get_full_name $pin]] < 0} {
          dict set found $corner $pin $time
        }
      }
    }
    return $found
  }
}

# Every driver with a load must have parasitics. Drivers whose net has no
# load (open carry outputs of adders) are left out.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} $text -> count names partial]} {
    error "unparsed annotation report: [string range $text 0 200]"
  }
  set missing {}
  foreach name [string trim $names] {
    if {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -of_objects [get_ports $name]]
    } else {
      set net [get_nets -of_objects [get_pins $name]]
    }
    if {$net in {"" NULL}} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0 || [llength [get_ports -of_objects $net -filter "direction == output"]] > 0} {
      lappend missing $name
    }
  }
  verdict parasitics [expr {[llength $missing] == 0 && $partial == 0}] \
    "[llength $missing] loaded drivers without parasitics, $partial in part, $count drivers without any"
  if {[llength $missing] > 0 || $partial > 0} {
    say "first without: [lrange $missing 0 4]"
  }
}

# Clock arrival at a pin as {early late}, in ps, or nothing if the clock
# does not reach it
proc clock_arrival {pin scene {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}
