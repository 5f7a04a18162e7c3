# Scan: swap plain flops for scan flops, then stitch chains by location.
# DFFHQNxN becomes SDFHxN of the same threshold; SDFH has QN only, so every
# chain inverts at each stage.

proc scan_master_for {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive tag]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set scan_enable [port_net scan_en]
  set swapped 0
  set left {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "flop"} continue
    set scan_master [scan_master_for $master]
    if {$scan_master eq ""} {
      lappend left "[$inst getName] ([$master getName])"
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create [block] $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 9]"
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Serpentine order: columns west to east, alternately up and down
proc serpentine {insts} {
  set ordered {}
  set upward 1
  foreach column $insts {
    set keyed {}
    foreach inst $column {
      lappend keyed [list [lindex [$inst getLocation] 1] [$inst getName] $inst]
    }
    set keyed [lsort -real -index 0 [lsort -index 1 $keyed]]
    if {!$upward} {
      set keyed [lreverse $keyed]
    }
    foreach item $keyed {
      lappend ordered [lindex $item 2]
    }
    set upward [expr {!$upward}]
  }
  return $ordered
}

# Split flops into count groups of equal size by x, each in serpentine order
proc chains_by_location {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
  }
  set keyed [lsort -real -index 0 [lsort -index 1 $keyed]]
  set total [llength $keyed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip {}
    foreach item [lrange $keyed $first $last] {
      lappend strip [lindex $item 2]
    }
    # Strips are cut into columns of about 200 flops for a short serpentine.
    set columns {}
    set per_column 200
    for {set start 0} {$start < [llength $strip]} {incr start $per_column} {
      lappend columns [lrange $strip $start [expr {$start + $per_column - 1}]]
    }
    lappend chains [serpentine $columns]
  }
  return $chains
}

# The last flop of a chain drives scan_out, which must not come from a
# synchroniser's first stage: such a flop is moved away from the end.
proc safe_chain_end {chain pattern} {
  set last [lindex $chain end]
  if {![string match $pattern [$last getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![string match $pattern [$inst getName]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "chain holds only synchroniser first stages"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Hand a scan output port over to the chain, removing its old tie
proc drive_port {port_name net} {
  set bterm [[block] findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        $iterm disconnect
      }
    }
    if {[llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# chain_clocks: one clock port name for each chain, in chain order
proc stitch_scan_chains {chain_clocks first_stage_pattern report} {
  set by_clock {}
  set unknown {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      lappend unknown [$inst getName]
      continue
    }
    dict lappend by_clock $source $inst
  }
  if {[llength $unknown]} {
    error "scan flops with no clock port found: [lrange $unknown 0 9]"
  }

  set chains {}
  foreach clock [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all $chain_clocks $clock]]
    if {![dict exists $by_clock $clock]} {
      error "no scan flops on $clock"
    }
    dict set chains $clock [chains_by_location [dict get $by_clock $clock] $count]
  }
  foreach clock [dict keys $by_clock] {
    if {$clock ni $chain_clocks} {
      error "scan flops on $clock, which has no chain"
    }
  }

  set lines {}
  set used {}
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set clock [lindex $chain_clocks $index]
    dict incr used $clock
    set chain [lindex [dict get $chains $clock] [expr {[dict get $used $clock] - 1}]]
    set chain [safe_chain_end $chain $first_stage_pattern]

    set previous [port_net scan_in\[$index\]]
    foreach inst $chain {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [output_net $inst QN]
    }
    drive_port scan_out\[$index\] $previous

    set first [lindex $chain 0]
    set last [lindex $chain end]
    lappend lines [format "chain %2d  %-5s %6d flops  first %s  last %s" $index $clock [llength $chain] [$first getName] [$last getName]]
  }
  write_lines $report $lines
}

# Scan inputs and scan output ports that a net reaches, through buffers and
# the inverter pairs that repair puts in
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Follow each chain from scan_in to scan_out, and check its clock and its end
proc trace_scan_chains {chain_clocks first_stage_pattern report} {
  set lines {}
  set faults {}
  set total 0
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set clock [lindex $chain_clocks $index]
    set net [port_net scan_in\[$index\]]
    set count 0
    set clocks {}
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend faults "chain $index: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$index\]"} {
          lappend faults "chain $index ends at $target"
        }
        break
      }
      incr count
      set last $target
      dict set clocks [clock_source [$target findITerm CLK]] 1
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL" || $count > 100000} {
        lappend faults "chain $index: broken after [$target getName]"
        break
      }
    }
    if {[dict keys $clocks] ne [list $clock]} {
      lappend faults "chain $index: clocks [dict keys $clocks], expected $clock"
    }
    if {$last ne "" && [string match $first_stage_pattern [$last getName]]} {
      lappend faults "chain $index ends on a synchroniser's first stage"
    }
    incr total $count
    lappend lines [format "chain %2d  %-5s %6d flops" $index $clock $count]
  }
  set flops [llength [insts_matching SDFH*]]
  if {$total != $flops} {
    lappend faults "$total flops on chains, $flops scan flops in the design"
  }
  lappend lines "flops on chains: $total of $flops"
  write_lines $report [concat $lines $faults]
  if {[llength $faults]} {
    error "scan chains: [llength $faults] faults"
  }
}

# Cells left driving nothing once the chains have taken the scan outputs:
# synthesis ties each scan output low through a buffer, and the stitching
# hands the port to its chain. Such cells are removed, and then any cell
# that only fed them. Spare cells are left alone.
proc sweep_dead_cells {} {
  set removed 0
  while 1 {
    set dead {}
    foreach inst [[block] getInsts] {
      if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [cell_kind $master] ni {logic buffer}} continue
      set outputs 0
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set used 1
        }
      }
      if {$outputs && !$used} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
  puts "scan: $removed cells that drove nothing removed"
  return $removed
}
