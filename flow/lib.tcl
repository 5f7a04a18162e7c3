# Procedures shared by the layout stages

proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Round down to a multiple of step
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc stage_dir {stage} {
  set dir [file join $::build $stage]
  file mkdir $dir
  return $dir
}

proc read_stage {stage name} {
  read_db [file join $::build $stage $name.odb]
}

proc save_stage {stage name} {
  set dir [stage_dir $stage]
  write_db $dir/$name.odb
  write_def $dir/$name.def
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Generate indices in an instance path, outermost first: a/g_axis[2].g_bank[1].u_ram gives {2 1}
proc path_indices {inst} {
  set indices {}
  foreach {match number} [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]] {
    lappend indices $number
  }
  return $indices
}

proc expect_count {insts count what} {
  if {[llength $insts] != $count} {
    error "expected $count $what, found [llength $insts]"
  }
}

# Place a macro with its lower-left corner at x y (microns, die coordinates) and fix it
proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc write_lines {path lines} {
  set out [open $path w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# Placement blockage and routing obstructions over one box in microns
proc add_keepout {x0 y0 x1 y1 layers} {
  odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create [block] $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

# Rows that cross the box are cut, so no cell or rail lands inside it
proc cut_rows_in_box {x0 y0 x1 y1} {
  set box_x0 [dbu $x0]
  set box_x1 [dbu $x1]
  set box_y0 [dbu $y0]
  set box_y1 [dbu $y1]
  foreach row [[block] getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $box_y0 || [$bbox yMin] >= $box_y1} continue
    if {[$bbox xMax] <= $box_x0 || [$bbox xMin] >= $box_x1} continue
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set row_x0 [$bbox xMin]
    set row_x1 [$bbox xMax]
    set row_y [$bbox yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($box_x0 - $row_x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create [block] ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_x0 + (($box_x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_x1 - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create [block] ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Standard cells by kind, for reports
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match TAPCELL* $name]} { return tap }
  if {[string match FILLER* $name] || [string match DECAP* $name]} { return fill }
  if {[string match ICG* $name]} { return clock_gate }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} { return flop }
  if {[regexp {^(BUF|INV|HB)} $name]} { return buffer }
  return logic
}

proc threshold_of {master} {
  if {[regexp {_(SL|L|R)$} [$master getName] -> tag]} {
    return $tag
  }
  return none
}

# {kind {count area}} over the block, and threshold counts of standard cells
proc cell_census {} {
  set counts {}
  set areas {}
  set thresholds {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr counts $kind
    if {![dict exists $areas $kind]} {
      dict set areas $kind 0.0
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [master_area $master]}]
    if {$kind ni {macro tap fill}} {
      dict incr thresholds [threshold_of $master]
    }
  }
  return [list $counts $areas $thresholds]
}
