# Scan structure of a routed top, read through the buffers that repair put
# on the chains' links

proc verilog_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc is_register {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

# The driver of an input pin, past buffers and inverters: a list of kind
# (register, port or pin), name, and the inversions passed.
proc scan_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list open - $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list open - $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
      return [list register [verilog_name [$inst getName]] $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list pin "[verilog_name [$inst getName]]/[[$driver getMTerm] getName]" $inversions]
    }
  }
}

# One line a scan input: every register's SI with the register's cell, the
# blocks' scan inputs and the scan output ports.
proc write_scan_sources {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
      puts $out "register [verilog_name [$inst getName]] $master [join [scan_source [$inst findITerm SI]]]"
    } elseif {[string match ICG* $master]} {
      puts $out "gate [verilog_name [$inst getName]] $master"
    } elseif {[$inst isBlock]} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match scan_in* $pin]} {
          puts $out "block_input [verilog_name [$inst getName]]/$pin [join [scan_source $iterm]]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set net [$bterm getNet]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      # the port's source, read as if from a load on its net
      set source [list open - 0]
      if {$driver ne ""} {
        set inst [$driver getInst]
        if {[$inst isBlock] || [is_register $inst]} {
          set source [list [expr {[is_register $inst] ? "register" : "pin"}] \
            [expr {[is_register $inst] ? [verilog_name [$inst getName]] : "[verilog_name [$inst getName]]/[[$driver getMTerm] getName]"}] 0]
        } else {
          set source [scan_source [$inst findITerm A]]
        }
      }
      puts $out "output [$bterm getName] [join $source]"
    }
  }
  close $out
}

# Scan inputs that a net reaches through buffers and inverters, each with the
# inversions on the way: a list of pin, or port name, and the count.
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[is_register $inst] && $pin eq "SI"} {
      lappend loads [list $iterm $inversions]
    } elseif {[$inst isBlock] && [string match scan_in* $pin]} {
      lappend loads [list $iterm $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] $inversions]
    } elseif {[regexp {^INV} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  return $loads
}

# The top's chains as the stitch writes them, traced from each scan input
# port to the block input or output port where it leaves.
proc write_scan_chains {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "# each chain k < 8 continues through u_slice_k: scan_in\[0\] -> slice chain 0 -> scan_out\[0\] -> scan_in\[1\] -> slice chain 1 -> scan_out\[k\]"
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  foreach port $ports {
    regexp {\[([0-9]+)\]} $port -> name
    set net [[$block findBTerm $port] getNet]
    set flops {}
    set inversions 0
    while {1} {
      set loads [scan_loads $net 0]
      if {[llength $loads] != 1} {
        error "scan chain $name: [llength $loads] scan inputs follow [$net getName]"
      }
      lassign [lindex $loads 0] load count
      incr inversions $count
      if {[string match "*dbBTerm*" $load]} {
        set sink [$load getName]
        break
      }
      set inst [$load getInst]
      if {[$inst isBlock]} {
        set sink "[$inst getName]/[[$load getMTerm] getName]"
        break
      }
      lappend flops [$inst getName]
      incr inversions
      set net [[$inst findITerm QN] getNet]
    }
    puts $out "chain $name length [llength $flops] inversions $inversions source [[[$block findBTerm $port] getNet] getName] sink $sink"
    foreach flop $flops {
      puts $out "  $flop"
    }
  }
  close $out
}
