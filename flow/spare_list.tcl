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

# The spare-cell list of a layout: every spare with its master, place and
# state, and the free gates and flops of each region
proc spare_cell_list {} {
  set lines {}
  set free {}
  set used {}
  foreach inst [lsort -command compare_inst_names [[block] getInsts]] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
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
