# Procedures for an ECO round on a routed database: no cell moves

# Functional patch
#
# The patch plan comes from scripts/eco_cone.py and the patch's synthesis:
#   input NAME {NET}                    patch input on an existing net
#   input NAME {new_register REG QN}    patch input on a new register's output
#   output NAME {pin INST PIN}          the patch drives this pin instead of its net
#   output NAME {net NET}               the patch drives every load of NET
#   output NAME {new_register REG D}    the patch drives a new register's D
#   output NAME {port PORT}             the patch drives an output port
#   register {REG} {CLOCK} {FLOP}       a new register, its clock and the new synthesis's flop
#   cell NAME MASTER {PIN NET ...}      a patch cell; NET is a patch input, output or wire
#   alias OUTPUT NET                    a patch output that is a patch input or wire

proc read_patch_plan {path} {
  set in [open $path]
  set plan [dict create inputs {} outputs {} registers {} flop_names {} cells {} aliases {}]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    set kind [lindex $line 0]
    switch $kind {
      input { dict set plan inputs [lindex $line 1] [lindex $line 2] }
      output { dict set plan outputs [lindex $line 1] [lindex $line 2] }
      register {
        dict set plan registers [lindex $line 1] [lindex $line 2]
        dict set plan flop_names [lindex $line 1] [lindex $line 3]
      }
      cell { dict set plan cells [lindex $line 1] [lrange $line 2 3] }
      alias { dict set plan aliases [lindex $line 1] [lindex $line 2] }
      default { error "patch plan $path: cannot read '$line'" }
    }
  }
  close $in
  return $plan
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

# A patch input on an input port's own net takes the net behind the port's
# buffer instead, which carries the same value: no logic may meet a port
# without a buffer between (sign-off's electrical check, item port_buffers;
# revision B's first build failed it on psel, penable and pwrite).
proc behind_port_buffer {net} {
  set input_port 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set input_port 1
    }
  }
  if {!$input_port} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match port_buffer_* [$inst getName]] && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [$output getNet]
        }
      }
    }
  }
  error "ECO: input port net [$net getName] has no port buffer to take the patch"
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set bbox [$inst getBBox]
  return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

# Spare cells: a gate whose output is unconnected, or a flop whose D is on a
# cluster's tie net
proc spare_is_free {inst} {
  set master [$inst getMaster]
  if {[cell_kind $master] eq "flop"} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_*_low* [$net getName]]}]
  }
  set output [signal_iterm $inst output]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

proc free_spares {patterns} {
  set spares {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie* $name]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name] && [spare_is_free $inst]} {
        dict lappend spares [[$inst getMaster] getName] $inst
        break
      }
    }
  }
  return $spares
}

# Take a spare off its tie net. The cluster's cells and tie nets are
# dont_touch, so the mark is lifted for the change and the tie net gets it
# back.
proc release_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} continue
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
  }
}

proc connect_pin {iterm net touched_var} {
  upvar $touched_var touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc nearest_of {candidates x y} {
  set best ""
  set best_distance 0
  foreach inst $candidates {
    lassign [inst_centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# New registers onto free spare flops of their clock, in name order so that
# a count stays in few clusters. Returns a dict of register to flop; nothing
# is changed yet.
proc choose_register_flops {plan flop_patterns} {
  set registers {}
  dict for {register clock} [dict get $plan registers] {
    if {![dict exists $flop_patterns $clock]} {
      error "ECO: no spare flops named for clock $clock of $register"
    }
    set flops {}
    dict for {master insts} [free_spares [dict get $flop_patterns $clock]] {
      if {[cell_kind [[ord::get_db] findMaster $master]] ne "flop"} continue
      foreach inst $insts {
        if {[lsearch -exact [dict values $registers] $inst] < 0} {
          lappend flops $inst
        }
      }
    }
    if {![llength $flops]} {
      error "ECO: no free spare flop on $clock for $register"
    }
    dict set registers $register [lindex [lsort -command compare_inst_names $flops] 0]
  }
  return $registers
}

# A place for each patch cell: the mean of the pins it connects to, settled
# over a few rounds from the mean of all fixed pins. Fixed pins are the
# drivers of the patch's inputs and the pins that its outputs take over.
proc patch_places {plan registers} {
  set aliases [dict get $plan aliases]
  set fixed {}
  dict for {name source} [dict get $plan inputs] {
    if {[lindex $source 0] eq "new_register"} {
      dict lappend fixed $name [inst_centre [dict get $registers [lindex $source 1]]]
    } else {
      set point [net_driver_centre [find_net [lindex $source 0]]]
      if {$point ne ""} {
        dict lappend fixed $name $point
      }
    }
  }
  dict for {name target} [dict get $plan outputs] {
    set name [resolve_alias $name $aliases]
    switch [lindex $target 0] {
      pin { dict lappend fixed $name [inst_centre [find_inst [lindex $target 1]]] }
      net {
        foreach iterm [[find_net [lindex $target 1]] getITerms] {
          if {[$iterm isInputSignal]} {
            dict lappend fixed $name [inst_centre [$iterm getInst]]
          }
        }
      }
      new_register { dict lappend fixed $name [inst_centre [dict get $registers [lindex $target 1]]] }
    }
  }
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {name points} $fixed {
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
      incr count
    }
  }
  set start [list [expr {$count ? $sum_x / $count : 0}] [expr {$count ? $sum_y / $count : 0}]]
  set cells [dict get $plan cells]
  set place {}
  set cells_by_net {}
  dict for {cell entry} $cells {
    dict set place $cell $start
    foreach {pin name} [lindex $entry 1] {
      dict lappend cells_by_net [resolve_alias $name $aliases] $cell
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    dict for {cell entry} $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach {pin name} [lindex $entry 1] {
        set name [resolve_alias $name $aliases]
        if {[dict exists $fixed $name]} {
          foreach point [dict get $fixed $name] {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
          }
        }
        foreach other [dict get $cells_by_net $name] {
          if {$other eq $cell} continue
          lassign [dict get $place $other] ox oy
          set sum_x [expr {$sum_x + $ox}]
          set sum_y [expr {$sum_y + $oy}]
          incr count
        }
      }
      if {$count} {
        dict set place $cell [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  return $place
}

# Each patch cell onto the nearest free spare of its master within the
# reach of the spare's pattern (a dict of pattern to microns), or "" where
# none is. Nothing is changed yet.
proc assign_spares {plan place reach} {
  set spares [free_spares [dict keys $reach]]
  set assignment {}
  dict for {cell entry} [dict get $plan cells] {
    set master_name [lindex $entry 0]
    lassign [dict get $place $cell] x y
    set candidates [expr {[dict exists $spares $master_name] ? [dict get $spares $master_name] : {}}]
    set within {}
    foreach inst $candidates {
      lassign [inst_centre $inst] ix iy
      if {abs($ix - $x) + abs($iy - $y) <= [dbu [spare_reach_of $inst $reach]]} {
        lappend within $inst
      }
    }
    lassign [nearest_of $within $x $y] inst distance
    if {$inst ne ""} {
      dict set spares $master_name [lsearch -all -inline -not -exact $candidates $inst]
      dict set assignment $cell [list $inst $distance]
    } else {
      dict set assignment $cell [list "" 0]
    }
  }
  return $assignment
}

proc spare_reach_of {inst reach} {
  dict for {pattern microns} $reach {
    if {[string match $pattern [$inst getName]]} {
      return $microns
    }
  }
  return 0
}

# Of several mappings of one patch, the plan that leaves the fewest cells
# without a spare, then the fewest cells
proc choose_patch_plan {paths reach flop_patterns} {
  set best ""
  set lines {}
  foreach path $paths {
    set plan [read_patch_plan $path]
    set registers [choose_register_flops $plan $flop_patterns]
    set assignment [assign_spares $plan [patch_places $plan $registers] $reach]
    set missing 0
    dict for {cell entry} $assignment {
      if {[lindex $entry 0] eq ""} {
        incr missing
      }
    }
    set cells [dict size [dict get $plan cells]]
    lappend lines [format "%-40s %3d cells, %3d without a spare" [file tail $path] $cells $missing]
    if {$best eq "" || $missing < [lindex $best 1] || ($missing == [lindex $best 1] && $cells < [lindex $best 2])} {
      set best [list $plan $missing $cells [file tail $path]]
    }
  }
  lappend lines "taken: [lindex $best 3]"
  return [list [lindex $best 0] $lines]
}

# Apply a patch plan. Patch cells go onto the nearest free spare of their
# master within reach (a dict of spare pattern to microns). New registers
# take free spare flops on their clock, from the patterns in flop_patterns
# (a dict of clock to patterns). The round adds no cell: a patch cell with no
# spare in reach stops it, and the error names that logic. Returns a dict of
# the spares used, loads moved, and the nets whose pins changed.
proc apply_patch {plan tag reach flop_patterns} {
  set touched {}
  set used {}
  set report {}
  set aliases [dict get $plan aliases]

  # places and spares, chosen before anything changes
  set registers [choose_register_flops $plan $flop_patterns]
  set place [patch_places $plan $registers]
  set assignment [assign_spares $plan $place $reach]
  set missing {}
  dict for {cell entry} $assignment {
    if {[lindex $entry 0] ne ""} continue
    lassign [dict get $place $cell] x y
    set master_name [lindex [dict get $plan cells $cell] 0]
    set loads [lmap {pin name} [lindex [dict get $plan cells $cell] 1] {set name}]
    lappend missing [format "%s %s at %.1f %.1f um, nets %s" $cell $master_name [microns $x] [microns $y] $loads]
  }
  if {[llength $missing]} {
    error "ECO: no free spare in reach for [llength $missing] patch cells:\n[join $missing \n]"
  }

  dict for {register flop} $registers {
    release_spare $flop
    lappend used $flop
    lappend report [format "register %-32s on %s" $register [$flop getName]]
  }

  # patch nets: inputs are existing nets, every other net is new
  set nets {}
  dict for {name source} [dict get $plan inputs] {
    if {[lindex $source 0] eq "new_register"} {
      set flop [dict get $registers [lindex $source 1]]
      set iterm [$flop findITerm [lindex $source 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] eco_${tag}_[regsub -all {[^A-Za-z0-9]+} [lindex $source 1] _]]
        $iterm connect $net
      }
      dict set nets $name $net
    } else {
      dict set nets $name [behind_port_buffer [find_net [lindex $source 0]]]
    }
  }
  proc_patch_net nets $tag [dict keys [dict get $plan outputs]] $aliases
  dict for {cell entry} [dict get $plan cells] {
    foreach {pin name} [lindex $entry 1] {
      proc_patch_net nets $tag [list $name] $aliases
    }
  }

  # outputs: the patch takes over the pins that its outputs drive
  set moved_loads 0
  dict for {name target} [dict get $plan outputs] {
    set net [dict get $nets $name]
    switch [lindex $target 0] {
      pin {
        connect_pin [[find_inst [lindex $target 1]] findITerm [lindex $target 2]] $net touched
        incr moved_loads
      }
      net {
        set old [find_net [lindex $target 1]]
        foreach iterm [$old getITerms] {
          if {![$iterm isInputSignal]} continue
          connect_pin $iterm $net touched
          incr moved_loads
        }
        foreach bterm [$old getBTerms] {
          $bterm disconnect
          $bterm connect $net
          dict set touched [$old getName] 1
          incr moved_loads
        }
      }
      new_register {
        connect_pin [[dict get $registers [lindex $target 1]] findITerm D] $net touched
      }
      port {
        set bterm [[block] findBTerm [lindex $target 1]]
        dict set touched [[$bterm getNet] getName] 1
        $bterm disconnect
        $bterm connect $net
      }
    }
  }

  # cells onto their spares
  dict for {cell entry} [dict get $plan cells] {
    lassign $entry master_name connections
    lassign [dict get $assignment $cell] inst distance
    release_spare $inst
    lappend used $inst
    lappend report [format "%-8s %-22s on %-26s %6.1f um from its place" $cell $master_name [$inst getName] [microns $distance]]
    foreach {pin name} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO: $master_name has no pin $pin"
      }
      connect_pin $iterm [dict get $nets [resolve_alias $name $aliases]] touched
    }
  }
  return [dict create used $used touched [dict keys $touched] report $report moved_loads $moved_loads \
    registers $registers]
}

# For the equivalence check: the flop that the new synthesis names for each
# new register, and the spare flop that holds it
proc register_flop_names {plan result} {
  set lines {}
  dict for {register flop} [dict get $result registers] {
    lappend lines "[dict get $plan flop_names $register] [$flop getName]"
  }
  return $lines
}

proc resolve_alias {name aliases} {
  while {[dict exists $aliases $name]} {
    set name [dict get $aliases $name]
  }
  return $name
}

# A patch net for each name that is not yet one: a new net, or for an alias
# the net of the name it stands for
proc proc_patch_net {nets_var tag names aliases} {
  upvar $nets_var nets
  foreach name $names {
    set name [resolve_alias $name $aliases]
    if {[dict exists $nets $name]} continue
    if {[regexp {^1'b[01]$} $name]} {
      error "ECO: constant $name in the patch; tie it in the plan"
    }
    set net [odb::dbNet_create [block] eco_${tag}_$name]
    if {$net eq "NULL"} {
      error "ECO: net eco_${tag}_$name exists"
    }
    dict set nets $name $net
  }
  foreach name $names {
    if {[dict exists $aliases $name]} {
      dict set nets $name [dict get $nets [resolve_alias $name $aliases]]
    }
  }
}

proc net_driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set bbox [$bterm getBBox]
    return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
  }
  return ""
}

# Logic that drives nothing any more (outputs without a load, over and over;
# no flop, macro, clock gate, physical cell, spare or dont_touch cell) stays
# where it is as a reclaimed spare. Its outputs are cut free and its inputs
# go to the nearest spare tie net with room, so that no cell of the start
# database is removed or moved. Returns the names reclaimed.
proc reclaim_dead_logic {touched_var} {
  upvar $touched_var touched
  set reclaimed {}
  set again 1
  while {$again} {
    set again 0
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[cell_kind $master] ni {logic buffer}} continue
      if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
      set outputs {}
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend outputs $iterm
        if {[llength [$net getBTerms]]} {
          set loaded 1
        }
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            set loaded 1
          }
        }
      }
      if {![llength $outputs] || $loaded} continue
      set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
      }]
      foreach iterm [concat $outputs $inputs] {
        set net [$iterm getNet]
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
        } else {
          dict set touched [$net getName] 1
        }
      }
      set tie [spare_tie_net $inst [llength $inputs]]
      $tie setDoNotTouch 0
      foreach iterm $inputs {
        $iterm connect $tie
      }
      $tie setDoNotTouch 1
      dict set touched [$tie getName] 1
      lappend reclaimed [format "%-24s %-22s inputs on %s" [$inst getName] [$master getName] [$tie getName]]
      set again 1
    }
  }
  return $reclaimed
}

# The nearest tie net of the spare clusters that can take this many more
# inputs; a tie cell drives at most 16
proc spare_tie_net {inst inputs} {
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 0
  foreach tie [[block] getInsts] {
    if {![string match spare_*_tie* [$tie getName]]} continue
    set net [[signal_iterm $tie output] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 + $inputs > 16} continue
    lassign [inst_centre $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no spare tie net with room for [$inst getName]"
  }
  return $best
}

# Wires of the nets whose pins changed; the router lays them again
proc destroy_wires {net_names} {
  set destroyed 0
  foreach name $net_names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Cells, places and masters, to compare before and after a round
proc placement_record {} {
  set record {}
  foreach inst [[block] getInsts] {
    if {[cell_kind [$inst getMaster]] in {fill}} continue
    dict set record [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $record
}

# {added removed moved resized} between two records; taps and fill are left out
proc placement_changes {before after} {
  set added {}
  set removed {}
  set moved {}
  set resized {}
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $before $name] x y orient master
    lassign $entry nx ny norient nmaster
    if {$x != $nx || $y != $ny || $orient ne $norient} {
      lappend moved $name
    }
    if {$master ne $nmaster} {
      lappend resized $name
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [list $added $removed $moved $resized]
}

# The round's figures, then setup and hold on extracted wires at this
# session's corner. Extraction drops the router's patches, so the database
# is written before this.
proc write_eco_summary {path result added removed moved resized reclaimed rerouted violations antennas} {
  set counted [lmap name $added {
    if {[cell_kind [[[block] findInst $name] getMaster]] in {tap fill}} continue
    set name
  }]
  extract_parasitics {*}$::timing_extract_args
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  set report_dir [file dirname $path]
  report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold.txt
  set patch_cells [concat $counted [lmap inst [dict get $result used] {$inst getName}]]
  if {[llength $patch_cells]} {
    report_checks -path_delay max -through [get_cells $patch_cells] -group_path_count 5 -digits 1 > $report_dir/patch_setup.txt
    report_checks -path_delay min -through [get_cells $patch_cells] -group_path_count 5 -digits 1 > $report_dir/patch_hold.txt
  }
  write_lines $path [concat [list \
    [format "cells added         %8d" [llength $counted]] \
    [format "spares used         %8d" [llength [dict get $result used]]] \
    [format "cells removed       %8d" [llength $removed]] \
    [format "cells reclaimed     %8d" [llength $reclaimed]] \
    [format "cells moved         %8d" [llength $moved]] \
    [format "cells resized       %8d" [llength $resized]] \
    [format "loads moved         %8d" [dict get $result moved_loads]] \
    [format "nets rerouted       %8d" [llength $rerouted]] \
    [format "router violations   %8d" $violations] \
    [format "antenna violations  %8d" $antennas]] [stage_summary]]
  write_lines $report_dir/cells.txt [concat [lmap name $counted {list added $name}] \
    [lmap name $removed {list removed $name}] [lmap name $moved {list moved $name}] [lmap name $resized {list resized $name}]]
}

# The scan chain of a flop: from its QN through repeaters and the next scan
# inputs to a scan_out port. Returns {port flops_after} or {} where the trace
# ends elsewhere.
proc scan_chain_of {inst} {
  set net [[$inst findITerm QN] getNet]
  set after 0
  for {set step 0} {$step < 5000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list [$bterm getName] $after]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set next [[$load findITerm QN] getNet]
        incr after
        break
      }
      if {[is_repeater $load]} {
        set next [[signal_iterm $load output] getNet]
      }
    }
    set net $next
  }
  return {}
}

# Lines for the tester: each spare flop that now holds a register, and its chain
proc scan_chain_report {result} {
  set lines {}
  foreach line [dict get $result report] {
    if {![regexp {^register\s+(\S+)\s+on\s+(\S+)$} $line -> register flop]} continue
    lassign [scan_chain_of [find_inst $flop]] port after
    if {$port eq ""} {
      lappend lines [format "%-28s %-22s chain not traced" $register $flop]
    } else {
      lappend lines [format "%-28s %-22s chain of %s, %d flops before the port" $register $flop $port $after]
    }
  }
  return $lines
}
