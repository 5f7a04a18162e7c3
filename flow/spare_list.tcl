# Spare-cell list of a layout, for the hand-off views and the ECO records

# A spare is free while its inputs are on its cluster's tie nets and, for a
# gate, its outputs drive nothing
proc spare_is_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[cell_kind [$inst getMaster]] eq "flop" || [string match TIE* [[$inst getMaster] getName]]} continue
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    } elseif {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# A gate that an ECO replaced stays in place as a spare: its outputs drive
# nothing and its inputs are on a cluster's tie net
proc is_reclaimed_spare {inst} {
  if {[cell_kind [$inst getMaster]] ni {logic buffer}} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
      return 0
    } else {
      incr inputs
    }
  }
  return [expr {$inputs > 0}]
}

# The spare-cell list of a layout: every spare with its master, place and
# state, and the free gates and flops of each region
proc spare_cell_list {} {
  set lines {}
  set free {}
  set used {}
  foreach inst [lsort -command compare_inst_names [[block] getInsts]] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      if {[is_reclaimed_spare $inst]} {
        lassign [$inst getLocation] x y
        lappend lines [format "%-24s %-22s %8.3f %8.3f %-3s %s" $name [[$inst getMaster] getName] [microns $x] [microns $y] \
          [$inst getOrient] reclaimed]
        dict incr free "reclaimed gates"
      }
      continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set state [expr {[spare_is_unused $inst] ? "free" : "used"}]
    lappend lines [format "%-24s %-22s %8.3f %8.3f %-3s %s" $name $master [microns $x] [microns $y] [$inst getOrient] $state]
    if {[string match TIE* $master]} continue
    set region [lindex [split $name _] 1]
    set kind [expr {[cell_kind [$inst getMaster]] eq "flop" ? "flops" : "gates"}]
    dict incr $state "$region $kind"
  }
  set summary {}
  foreach key [lsort [dict keys [dict merge $free $used]]] {
    set f [expr {[dict exists $free $key] ? [dict get $free $key] : 0}]
    set u [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    lappend summary [format "# %-12s %4d free %4d used" $key $f $u]
  }
  return [concat [list "# spare cells: name master x y (um) orientation state"] $summary $lines]
}

# Scan chain definitions for the tester: each chain from scan_in to
# scan_out, its clock, its length and its flops in shift order. Every SDFH
# stage passes the bit on through QN, so a bit shifted through a chain of n
# flops comes out inverted n times. Uses scan_loads and clock_source of
# flow/scan.tcl.
proc scan_chain_definitions {chain_clocks} {
  set lines [list \
    "# fec3d scan chains: [llength $chain_clocks] chains" \
    "# shift: scan_en = 1 and test_mode = 1 (both active high), both clocks at 10 ns; functional: both held at 0" \
    "# each flop is SDFH: it captures SI on the rising clock edge while SE = 1 and drives the next SI from QN," \
    "# so a bit shifted through n flops leaves at scan_out inverted n times" \
    "# chain index, clock, length, then the flops from scan_in to scan_out"]
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set net [[[block] findBTerm scan_in\[$index\]] getNet]
    set flops {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "chain $index: [llength $loads] scan loads after [llength $flops] flops"
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$index\]"} {
          error "chain $index ends at $target"
        }
        break
      }
      lappend flops [$target getName]
      set net [[$target findITerm QN] getNet]
    }
    lappend lines [format "chain %d %s %d %s" $index [lindex $chain_clocks $index] [llength $flops] \
      [expr {[llength $flops] % 2 ? "inverting" : "non-inverting"}]]
    foreach flop $flops {
      lappend lines "  $flop"
    }
  }
  return $lines
}
