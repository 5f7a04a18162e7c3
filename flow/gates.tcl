# Final layout: macros, supplies, unrouted nets and router markers

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(CHECK_DB)
set report_dir [stage_dir gates]

# macros inside the die, on the grid, apart
set die [[block] getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults {}
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend macro_faults "[$inst getName] not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "[$inst getName] outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend macro_faults "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}

# every supply pin on a net, every supply net sound
set supply_faults {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend supply_faults "[$net getName]: $message"
  }
}

# signal nets with two pins or more and no wire
set unrouted {}
foreach net [[block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

detailed_route -check_only -output_drc $report_dir/drc.rpt
set markers [detailed_route_num_drvs]

set lines [list \
  [format "macro_faults        %8d" [llength $macro_faults]] \
  [format "supply_faults       %8d" [llength $supply_faults]] \
  [format "unrouted_nets       %8d" [llength $unrouted]] \
  [format "router_violations   %8d" $markers]]
foreach fault [concat $macro_faults $supply_faults [lrange $unrouted 0 19]] {
  lappend lines "fault: $fault"
}
write_lines $report_dir/layout.txt $lines
