# ASAP7 views and settings shared by every stage of both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir [file normalize [file join [file dirname [info script]] ..]]

# LVT first, then SLVT and RVT
set vt_names {L LVT SL SLVT R RVT}
set macro_masters {fakeregfile_128x64 fakeram7_64x28}

proc read_physical_views {{extra_lefs {}}} {
  global platform_dir vt_names macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach {tag vt} $vt_names {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# The SRAMs have a typical view only, which the SDC derates.
proc read_timing_views {{extra_libs {}} {corners {slow fast}}} {
  global lib_dir vt_names macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    set pvt [dict get {slow SS fast FF typical TT} $corner]
    foreach {tag vt} $vt_names {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        # the newest release where the kit has two
        set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_*.lib*]] end]
        read_liberty -corner $corner $file
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {[dict exists $extra_libs $corner]} {
      foreach lib [dict get $extra_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc apply_tool_settings {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  source $platform_dir/setRC.tcl

  # Thin cells congest, DFFHQx4 has no scan twin, and scan flops and clock
  # gates come only from the netlist and the scan swap.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*}
}

# Views of a block are written without driving cells on its inputs, whose
# delay would otherwise be counted into every arc.
# The flow times scan_en as a port in func mode, so that repair buffers it
# and closes the shift paths too. Sign-off, and the own measurements, hold it
# by case analysis.
proc read_constraints {mode {port_drivers 1} {scan_en_free 1}} {
  set ::mode $mode
  set ::port_drivers $port_drivers
  set ::scan_en_free $scan_en_free
  if {$scan_en_free} {
    set ::flow_port_margin 60
  } else {
    unset -nocomplain ::flow_port_margin
  }
  read_sdc $::env(SDC)
}

# one corner alone where a block's timing view is written
proc stage_corners {} {
  if {[info exists ::env(VIEW_CORNER)]} {
    return $::env(VIEW_CORNER)
  }
  return {slow fast}
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# In func mode the SDC still times the scan shift paths (scan_in to SI,
# slice scan_out to scan_out), which cross the whole strip. Functional slack
# is reported apart, on D pins, block and SRAM inputs and the other outputs.
proc report_placement_timing {report} {
  set functional {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
    if {[string match */D [get_full_name $pin]]} {
      lappend functional $pin
    }
  }
  foreach cell [get_cells -filter "is_macro==1"] {
    lappend functional {*}[get_pins -of_objects $cell -filter "direction==input"]
  }
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend functional $port
    }
  }
  set out [open $report w]
  puts $out "all endpoints: worst slack [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
  set path [lindex [find_timing_paths -path_delay max -to $functional -group_path_count 1 -sort_by_slack] 0]
  puts $out "functional endpoints: worst slack [format %.1f [get_property $path slack]] ps"
  close $out
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 -to $functional >> $report
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 -to $functional >> $report
  report_checks -path_delay max -group_path_count 2 -format full -fields {fanout cap} -digits 1 >> $report
}
