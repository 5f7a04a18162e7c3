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

# The clock gate's CLK to GCLK arc is conditioned on ENA or SE, and the timer
# then passes no rising edge through a gate whose SE is held at 1, which
# leaves the gated registers untimed in shift mode. The flow reads run-time
# copies of the sequential libraries without that condition, as sign-off does.
proc liberty_for_flow {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set copy [file join $::build lib [file tail $lib]]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  set in [open $lib]
  set text [read $in]
  close $in
  set condition {when : "(ENA) + (!ENA * SE)";}
  if {[string first $condition $text] < 0} {
    error "no clock gate condition found in $lib"
  }
  set text [string map [list $condition {}] $text]
  set partial $copy.[pid]
  set out [open $partial w]
  puts -nonewline $out $text
  close $out
  file rename -force $partial $copy
  return $copy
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

# Port registers
#
# A port register is the flop that an input port feeds, or that drives an
# output port, through repeaters alone. Such chains are placed beside their
# pins and fixed before global placement, so the rest of the logic is
# placed around them and the port paths stay short.

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return $iterm
    }
    if {$direction eq "input" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Repeaters and registers behind an input port net, pin side first
proc input_port_chain {net depth} {
  set chain {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] eq "flop"} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend chain $inst
      }
    } elseif {[is_repeater $inst] && $depth > 0} {
      set output [signal_iterm $inst output]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set behind [input_port_chain [$output getNet] [expr {$depth - 1}]]
      if {[llength $behind]} {
        lappend chain $inst {*}$behind
      }
    }
  }
  return $chain
}

# Repeaters and the register in front of an output port net, pin side first
proc output_port_chain {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] eq "flop"} {
      return [list $inst]
    }
    if {![is_repeater $inst] || $depth == 0} {
      return {}
    }
    set input [signal_iterm $inst input]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set behind [output_port_chain [$input getNet] [expr {$depth - 1}]]
    if {[llength $behind]} {
      return [linsert $behind 0 $inst]
    }
    return {}
  }
  return {}
}

proc port_chain {bterm depth} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    return [input_port_chain $net $depth]
  }
  return [output_port_chain $net $depth]
}

# Free row space: for each row its box, orientation and the x intervals taken
proc init_row_space {} {
  set ::row_space {}
  set rows_at {}
  set row_height 0
  set row_base ""
  foreach row [[block] getRows] {
    set bbox [$row getBBox]
    dict set ::row_space $row [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] [$row getOrient] [[$row getSite] getWidth] {}]
    dict lappend rows_at [$bbox yMin] $row
    set row_height [$bbox dy]
    if {$row_base eq "" || [$bbox yMin] < $row_base} {
      set row_base [$bbox yMin]
    }
  }
  set obstacles {}
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} continue
    lappend obstacles [$inst getBBox]
  }
  foreach blockage [[block] getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  foreach bbox $obstacles {
    set x0 [$bbox xMin]
    set x1 [$bbox xMax]
    set first [expr {max(0, ([$bbox yMin] - $row_base) / $row_height - 1)}]
    set last [expr {([$bbox yMax] - $row_base) / $row_height + 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set y [expr {$row_base + $index * $row_height}]
      if {![dict exists $rows_at $y]} continue
      foreach row [dict get $rows_at $y] {
        set space [dict get $::row_space $row]
        lassign $space rx0 ry0 rx1 ry1
        if {[$bbox yMax] <= $ry0 || [$bbox yMin] >= $ry1 || $x1 <= $rx0 || $x0 >= $rx1} continue
        dict set ::row_space $row [lreplace $space 6 6 [concat [lindex $space 6] [list [list $x0 $x1]]]]
      }
    }
  }
}

# Nearest free place in a row for a cell of width w to x: {x cost} or {}
proc free_place_in_row {space width target_x} {
  lassign $space rx0 ry0 rx1 ry1 orient site taken
  set best {}
  set start $rx0
  foreach interval [concat [lsort -integer -index 0 $taken] [list [list $rx1 $rx1]]] {
    lassign $interval t0 t1
    set gap_x0 [expr {$rx0 + (($start - $rx0 + $site - 1) / $site) * $site}]
    set gap_x1 [expr {$rx0 + (($t0 - $rx0) / $site) * $site - $width}]
    if {$gap_x1 >= $gap_x0} {
      set x [expr {$rx0 + (($target_x - $width / 2 - $rx0) / $site) * $site}]
      set x [expr {max($gap_x0, min($gap_x1, $x))}]
      set cost [expr {abs($x + $width / 2 - $target_x)}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $x $cost]
      }
    }
    set start [expr {max($start, $t1)}]
  }
  return $best
}

# Place and fix an instance at the free site nearest to x y (database units)
proc place_fixed_near {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row space} $::row_space {
    set row_y [expr {([lindex $space 1] + [lindex $space 3]) / 2}]
    set dy [expr {abs($row_y - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 2]} continue
    set place [free_place_in_row $space $width $target_x]
    if {$place eq ""} continue
    set cost [expr {[lindex $place 1] + $dy}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $row [lindex $place 0] $cost]
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best row x cost
  set space [dict get $::row_space $row]
  $inst setOrient [lindex $space 4]
  $inst setLocation $x [lindex $space 1]
  $inst setPlacementStatus FIRM
  dict set ::row_space $row [lreplace $space 6 6 [concat [lindex $space 6] [list [list $x [expr {$x + $width}]]]]]
  return $cost
}

# Fix the register chain of each port beside its pin; returns lines for a report
proc place_port_registers {patterns depth} {
  init_row_space
  set core [[block] getCoreArea]
  set lines {}
  set placed {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bterm [[block] findBTerm $name]
      set chain [port_chain $bterm $depth]
      if {![llength $chain]} continue
      set pin [$bterm getBBox]
      set target_x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
      set target_y [expr {max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2))}]
      set worst 0
      foreach inst $chain {
        if {[dict exists $placed $inst]} continue
        dict set placed $inst 1
        set worst [expr {max($worst, [place_fixed_near $inst $target_x $target_y])}]
      }
      lappend lines [format "%-16s %2d cells  within %6.2f um  %s" $name [llength $chain] [microns $worst] [[lindex $chain end] getName]]
    }
  }
  return $lines
}

# Macro pins that an instance's outputs reach through at most depth
# combinational cells, as {x y} centres in database units
proc macro_loads {inst depth} {
  set found {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  set visited {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend found [iterm_centre $iterm]
      } elseif {$level < $depth && [cell_kind $master] in {logic buffer}} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$level + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# Fix each register that matches a pattern at the centre of the macro pins
# it drives; returns lines for a report
proc place_registers_at_macro_loads {patterns depth} {
  set lines {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit || [cell_kind [$inst getMaster]] ne "flop"} continue
    set pins [macro_loads $inst $depth]
    if {![llength $pins]} {
      error "[$inst getName] reaches no macro pin within $depth cells"
    }
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign $pin x y
      incr sum_x $x
      incr sum_y $y
    }
    set target_x [expr {$sum_x / [llength $pins]}]
    set target_y [expr {$sum_y / [llength $pins]}]
    set cost [place_fixed_near $inst $target_x $target_y]
    lappend lines [format "%-52s %4d macro pins  centre %7.2f %7.2f um  within %6.2f um" $name [llength $pins] [microns $target_x] [microns $target_y] [microns $cost]]
  }
  if {![llength $lines]} {
    error "no register matches $patterns"
  }
  return $lines
}

# Fix the buffer of each named port beside its pin. The scan ports' buffers
# go in after the chains are stitched, next to the chain's end flop; the
# pclk chain ends in the APB corner, 300 um from its pin on the south edge,
# and the kept buffer then drove that wire alone to 321 ps of slew at SS.
# At the pin, the wire is on the flop's side, where repair can buffer it.
proc place_port_buffers_at_pins {port_names} {
  init_row_space
  set core [[block] getCoreArea]
  set lines {}
  foreach name $port_names {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "port $name has no net"
    }
    # The port's own buffer drives an output port's net and loads an input
    # port's; a buffer of the logic may also load the net of a chain's end.
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [$iterm isOutputSignal] == $output} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1} {
      error "port $name: [llength $buffers] buffers on its net"
    }
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2))}]
    set cost [place_fixed_near [lindex $buffers 0] $x $y]
    lappend lines [format "%-14s %-40s within %6.2f um of its pin" $name [[lindex $buffers 0] getName] [microns $cost]]
  }
  return $lines
}

# Buffer each switching port that has none: data ports, not clocks or unused inputs
#
# An output port in alone gets a buffer that drives the port only. The
# others' buffer takes every load of the net, which would pull the logic
# that a scan chain's last flop drives to the scan port's pin.
proc buffer_remaining_ports {buffer_cell skip {alone {}}} {
  set added {}
  set master [[ord::get_db] findMaster $buffer_cell]
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $skip $name] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
      set inst [[lindex $iterms 0] getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} continue
      if {[$bterm getIoType] eq "OUTPUT" && [string match TIE* [[$inst getMaster] getName]]} continue
    }
    set tag [regsub -all {[^A-Za-z0-9]+} $name _]
    if {[lsearch -exact $alone $name] >= 0 && [$bterm getIoType] eq "OUTPUT"} {
      set driver [lindex $iterms 0]
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set buffer [odb::dbInst_create [block] $master port_buffer_$tag]
      set port_net [odb::dbNet_create [block] port_net_$tag]
      $bterm disconnect
      $bterm connect $port_net
      [signal_iterm $buffer input] connect $net
      [signal_iterm $buffer output] connect $port_net
      lassign [[$driver getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } else {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name port_buffer_$tag -net_name port_net_$tag
    }
    lappend added $name
  }
  return $added
}

# Keep the buffer at each port through repair, which may otherwise take it out
proc keep_port_buffers {skip} {
  set kept 0
  foreach bterm [[block] getBTerms] {
    if {[lsearch -exact $skip [$bterm getName]] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}

# Clock pins of macros
#
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off the clock net
# before the tree is built and hung afterwards on the nearest ungated leaf
# net of the register tree, so they are clocked with the registers.

proc macro_clock_pins {clock_port} {
  set net [[[block] findBTerm $clock_port] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc detach_macro_clocks {clock_port} {
  set pins [macro_clock_pins $clock_port]
  foreach iterm $pins {
    $iterm disconnect
  }
  return $pins
}

proc iterm_centre {iterm} {
  set bbox [$iterm getBBox]
  return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

# A clock net driven through buffers alone from the port, with a register behind it
proc ungated_leaf_nets {clock_port} {
  set leaves {}
  set pending [list [[[block] findBTerm $clock_port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set kind [cell_kind $master]
      if {$kind eq "flop"} {
        incr registers
      } elseif {$kind eq "buffer"} {
        set output [signal_iterm $inst output]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro gets a clock buffer of its own beside its pins, fed from the net
# that drives the nearest leaf buffer that no other macro has taken, so it
# is clocked like that leaf's registers. A macro clock pin loads 25 fF: hung
# straight on a leaf net, a fakeregfile's two pins took the leaf to 78 ps of
# slew at the typical corner, and its registers over the 60 ps limit.
proc hang_macro_clocks {pins clock_port buffer_cell} {
  set leaves {}
  foreach net [ungated_leaf_nets $clock_port] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set feed [[signal_iterm [$iterm getInst] input] getNet]
      if {$feed ne "NULL"} {
        lappend leaves [list $feed {*}[iterm_centre $iterm]]
      }
    }
  }
  set by_macro {}
  foreach iterm $pins {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  if {[llength $leaves] < [dict size $by_macro]} {
    error "[llength $leaves] ungated leaf buffers on $clock_port for [dict size $by_macro] macros"
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  set taken {}
  set lines {}
  set index 0
  dict for {macro macro_pins} $by_macro {
    lassign [iterm_centre [lindex $macro_pins 0]] x y
    set best {}
    foreach leaf $leaves {
      lassign $leaf feed lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {[dict exists $taken "$lx $ly"]} continue
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $feed $distance "$lx $ly"]
      }
    }
    lassign $best feed distance key
    dict set taken $key 1
    set buffer [odb::dbInst_create [block] $master macro_clock_buffer_$index]
    set net [odb::dbNet_create [block] macro_clock_net_$index]
    $net setSigType CLOCK
    [signal_iterm $buffer input] connect $feed
    [signal_iterm $buffer output] connect $net
    foreach iterm $macro_pins {
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [dbu 2] - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    lappend lines [format "%s by %s from %s, %.1f um" [$macro getName] [$buffer getName] [$feed getName] [microns $distance]]
    incr index
  }
  return $lines
}

# Buffer tree by location
#
# scan_en reaches every scan flop and clock gate and is held by case analysis
# in both modes, so timing repair never sees it. Its loads are split in
# halves across their longer extent until each group holds at most fanout
# pins, and each group gets a buffer at its centre. The same is done with
# the new buffers' inputs, level by level, until one buffer drives the rest.
# Where a level spans much of the die, each buffer drives two: a branch net
# of 17 pins over 127 x 157 um reached 329 ps of slew at the slow corner,
# its wire's resistance being most of it. The tree is kept from later repair.

proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $limit] [split_by_location [lrange $sorted $half end] $limit]]
}

# Buffers and inverters that placement put behind a net are taken out, and
# their loads join the net again. An odd count of inverters ahead of a load
# would invert it, which the net's loads never need.
proc strip_repeaters {net} {
  set loads {}
  set repeaters {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        set flip [regexp {^(INV|CKINV)} $master_name]
        lappend repeaters $inst
        lappend pending [list [[signal_iterm $inst output] getNet] [expr {$inverted ^ $flip}]]
      } elseif {$inverted} {
        error "[$inst getName] is behind an odd count of inverters on [$net getName]"
      } else {
        lappend loads $iterm
      }
    }
  }
  set nets {}
  foreach inst $repeaters {
    lappend nets [[signal_iterm $inst output] getNet]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach stale $nets {
    odb::dbNet_destroy $stale
  }
  return [llength $repeaters]
}

proc build_buffer_tree {net name leaf_cell branch_cell leaf_fanout branch_fanout top_loads} {
  set removed [strip_repeaters $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set lines [list "[llength $loads] loads, $removed buffers and inverters of placement taken out"]
  set cell $leaf_cell
  set fanout $leaf_fanout
  set level 0
  set kept {}
  while {[llength $loads] > 1} {
    if {$level > 0 && [llength $loads] <= $top_loads} {
      set fanout 2
    }
    set master [[ord::get_db] findMaster $cell]
    set items [lmap iterm $loads {list {*}[iterm_centre $iterm] $iterm}]
    set next {}
    set index 0
    foreach group [split_by_location $items $fanout] {
      set buffer [odb::dbInst_create [block] $master ${name}_${level}_$index]
      set group_net [odb::dbNet_create [block] ${name}_net_${level}_$index]
      set x 0
      set y 0
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $group_net
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      [signal_iterm $buffer output] connect $group_net
      [signal_iterm $buffer input] connect $net
      set count [llength $group]
      $buffer setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count}]
      $buffer setPlacementStatus PLACED
      lappend kept $buffer $group_net
      lappend next [signal_iterm $buffer input]
      incr index
    }
    lappend lines [format "level %d: %d buffers %s, at most %d loads each" $level $index $cell $fanout]
    set loads $next
    set cell $branch_cell
    set fanout $branch_fanout
    incr level
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  return $lines
}

# The net behind a port's buffer
proc port_buffer_net {port_name} {
  set net [[[block] findBTerm $port_name] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "$port_name has no single port buffer"
  }
  return [[signal_iterm [[lindex $iterms 0] getInst] output] getNet]
}

# Timing, cells, area and utilisation of the block as lines for a report
proc stage_summary {} {
  lassign [cell_census] counts areas thresholds
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach kind {logic buffer flop clock_gate tap macro} {
    if {[dict exists $areas $kind]} {
      set used [expr {$used + [dict get $areas $kind]}]
    }
  }
  set standard_cells [tcl::mathop::+ {*}[dict values $thresholds]]
  set lines [list \
    [format "setup WNS           %8.1f ps" [sta::worst_slack -max]] \
    [format "setup TNS           %8.1f ps" [sta::total_negative_slack -max]] \
    [format "hold WNS            %8.1f ps" [sta::worst_slack -min]] \
    [format "hold TNS            %8.1f ps" [sta::total_negative_slack -min]] \
    [format "core area           %8.1f um2" $core_area] \
    [format "utilisation         %8.1f %%" [expr {100.0 * $used / $core_area}]] \
    [format "standard cells      %8d" $standard_cells]]
  foreach kind {flop clock_gate logic buffer tap fill macro} {
    if {![dict exists $counts $kind]} continue
    lappend lines [format "%-19s %8d cells %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  foreach tag {R L SL} {
    set count [expr {[dict exists $thresholds $tag] ? [dict get $thresholds $tag] : 0}]
    lappend lines [format "threshold %-9s %8d cells %6.1f %%" $tag $count [expr {100.0 * $count / $standard_cells}]]
  }
  return $lines
}

# Share of standard cells in SLVT, in percent
proc slvt_share {} {
  lassign [cell_census] counts areas thresholds
  set standard_cells [tcl::mathop::+ {*}[dict values $thresholds]]
  set slvt [expr {[dict exists $thresholds SL] ? [dict get $thresholds SL] : 0}]
  return [expr {100.0 * $slvt / $standard_cells}]
}

# The specification allows SLVT on at most 35% of the cells.
proc check_slvt_share {} {
  set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
  set share [slvt_share]
  if {$share > $limit} {
    error [format "SLVT share %.1f%% is over %.1f%%" $share $limit]
  }
}

# Useful skew
#
# Registers on either side of a clock gate that sits near the root share
# little of their clock paths, so the 5% on-chip variation takes about 40 ps
# off a path between them. Where such a path is short of slack at a
# register whose own paths have room, that register's clock pin gets a
# buffer of its own, which moves its capture edge later. Port registers are
# left alone, since their budgets count from the tree's mean arrival, and so
# is a register whose inputs have too little hold slack at this corner.
proc delay_capture_clocks {slack_limit out_margin hold_margin buffer_cell max_count} {
  set lines {}
  set count 0
  set done {}
  set ports [concat [all_inputs] [all_outputs]]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit] {
    if {$count >= $max_count} break
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[cell_kind [$db_inst getMaster]] ne "flop" || [dict exists $done $db_inst]} continue
    dict set done $db_inst 1
    set slack [get_property $path slack]
    set name [$db_inst getName]
    set out [find_timing_paths -from $inst -path_delay max -group_path_count 1]
    set out_slack [expr {[llength $out] ? [get_property [lindex $out 0] slack] : 1e9}]
    set hold [find_timing_paths -to $inst -path_delay min -group_path_count 1]
    set hold_slack [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 1e9}]
    set at_port [expr {[llength [find_timing_paths -from [all_inputs] -to $inst -path_delay max]] \
      || [llength [find_timing_paths -from $inst -to [all_outputs] -path_delay max]]}]
    if {$at_port || $out_slack < $out_margin || $hold_slack < $hold_margin} {
      lappend lines [format "kept    %-60s setup %6.1f  out %6.1f  hold %6.1f  port %d" $name $slack $out_slack $hold_slack $at_port]
      continue
    }
    set clock_iterm [$db_inst findITerm CLK]
    set clock_pin [sta::db_to_sta_pin $clock_iterm]
    lassign [iterm_centre $clock_iterm] x y
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $clock_pin] \
      -location [list [microns $x] [microns $y]] -buffer_name useful_skew_buffer -net_name useful_skew_net]
    [$clock_iterm getNet] setSigType CLOCK
    lappend lines [format "delayed %-60s setup %6.1f  out %6.1f  hold %6.1f" $name $slack $out_slack $hold_slack]
    incr count
  }
  return $lines
}
