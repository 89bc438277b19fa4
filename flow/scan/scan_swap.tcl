# Replace every plain DFFHQN flop with the SDFH scan flop of the same drive.
# Both have only QN, so D, CLK and QN carry over and SE joins scan_en. SI stays
# open until the chains are stitched after the first global placement.
# The reset synchronizers' flops have an asynchronous clear, which no scan
# flop has, and stay out of the chains; any other flop without a scan twin
# stops the flow.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFH${drive}_$suffix
  }
  return ""
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set swapped 0
  set unswapped {}
  set kept_out {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      if {[regexp {^DFFASRHQN} [$master getName]]
          && [regexp {(^|\.)(u_core_reset\.u_sync|u_mgmt_reset_sync)\.(meta_q|sync_q)} [$inst getName]]} {
        lappend kept_out [$inst getName]
      } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
        lappend unswapped "[$inst getName] ([$master getName])"
      }
      continue
    }
    set twin [$db findMaster $twin_name]

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setOrient $orient
      $flop setPlacementStatus $status
    }
    incr swapped
  }

  puts "scan swap: $swapped flops replaced"
  puts "scan swap: [llength $kept_out] reset synchronizer flops kept out of the chains"
  if {[llength $unswapped] > 0} {
    puts "scan swap: [llength $unswapped] flops have no scan twin"
    foreach line [lrange $unswapped 0 19] {
      puts "  $line"
    }
    error "flops without a scan twin would be left out of the chains"
  }
}
