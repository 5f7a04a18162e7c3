# Spare cells for metal and placement ECOs
#
# A cluster is a mix of gates with their inputs tied low, and a few scan
# flops. The gates are dont_touch, so no repair removes or resizes them; the
# flops are left free for the tree builder, which hangs them on a leaf of
# their domain's tree, and the scan stitching puts them in a chain like any
# other flop. A flop's D is tied low and its QN only feeds the next scan
# input, so in functional mode it holds 0 and reaches nothing.
#
# Names: spare_REGION_N_KINDk for the cells, spare_REGION_N_tieK for the tie
# cells and spare_REGION_N_lowK for the tie nets. An ECO reconnects a spare's
# pins and leaves its name.

# kind, master and count of each cluster's gates
set spare_gate_mix {
  inv   INVx1_ASAP7_75t_L   4
  buf   BUFx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2  NOR2x1_ASAP7_75t_L  3
  and2  AND2x2_ASAP7_75t_L  2
  or2   OR2x2_ASAP7_75t_L   2
  xor2  XOR2x1_ASAP7_75t_L  2
  xnor2 XNOR2x1_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 2
  oai21 OAI21x1_ASAP7_75t_L 2
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  1
  nand3 NAND3x1_ASAP7_75t_L 1
  nor3  NOR3x1_ASAP7_75t_L  1
}
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_tie_master TIELOx1_ASAP7_75t_L
# tied input pins on one tie cell
set spare_tie_fanout 16

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Centre of the placed instances whose names match any of the patterns
proc placed_centre {patterns} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "spares: no placed instance matches $patterns"
  }
  return [list [microns [expr {round($sum_x / $count)}]] [microns [expr {round($sum_y / $count)}]] $count]
}

# The standard cell nearest to a point, so that a cluster starts in the
# rows and not inside a macro or the keep-out
proc nearest_cell_location {x y} {
  set best ""
  set best_distance 1e30
  set px [dbu $x]
  set py [dbu $y]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [cell_kind $master] in {tap fill}} continue
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $px) + abs($iy - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [microns $ix] [microns $iy]]
    }
  }
  return $best
}

# The net on the scan flops' SE pins, behind the scan_en port buffer
proc scan_enable_net {} {
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "spares: no scan flop with a scan enable"
}

# One cluster at (x, y): gates, flops on clock_port, and their tie cells
proc add_spare_cluster {region index x y clock_port flops} {
  global spare_gate_mix spare_flop_master spare_tie_master spare_tie_fanout
  set prefix spare_${region}_${index}
  lassign [nearest_cell_location $x $y] x y
  set cells {}
  set tied {}
  foreach {kind master_name count} $spare_gate_mix {
    set master [spare_master $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create [block] $master ${prefix}_$kind$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend tied $iterm
        }
      }
      lappend cells $inst
    }
  }
  set gates $cells
  set scan_enable [scan_enable_net]
  set clock [port_net $clock_port]
  set flop_master [spare_master $spare_flop_master]
  for {set k 0} {$k < $flops} {incr k} {
    set inst [odb::dbInst_create [block] $flop_master ${prefix}_flop$k]
    lappend tied [$inst findITerm D]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $scan_enable
    lappend cells $inst
  }
  # tie cells, each for up to spare_tie_fanout inputs
  set tie_master [spare_master $spare_tie_master]
  set ties 0
  for {set start 0} {$start < [llength $tied]} {incr start $spare_tie_fanout} {
    set tie [odb::dbInst_create [block] $tie_master ${prefix}_tie$ties]
    set net [odb::dbNet_create [block] ${prefix}_low$ties]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $tied $start [expr {$start + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
    lappend gates $tie
    incr ties
  }
  # dont_touch once connected: the gates, the ties and their nets
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  foreach net [[block] getNets] {
    if {[string match ${prefix}_low* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  # all at the cluster's place; detailed placement spreads them
  foreach inst $cells {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  return [format "%-16s %-5s %3d gates %2d flops %2d ties  at %7.2f %7.2f um" \
    $prefix $clock_port [expr {[llength $cells] - $flops - $ties}] $flops $ties $x $y]
}

# Clusters around a centre, on a circle of the given radius
proc add_spare_ring {region centre radius clusters clock_port flops} {
  lassign $centre cx cy
  set lines {}
  for {set index 0} {$index < $clusters} {incr index} {
    set angle [expr {6.283185 * ($index + 0.5) / $clusters}]
    set x [expr {$cx + $radius * cos($angle)}]
    set y [expr {$cy + $radius * sin($angle)}]
    lappend lines [add_spare_cluster $region $index $x $y $clock_port $flops]
  }
  return $lines
}

# The plan's spare clusters: beside the APB registers and the irq gate (on
# pclk), beside the sequencer and the lane and queue clock gates (on clk),
# and spread over the cube and decode fields for later ECOs. Points of the
# fields are given as shares of the die.
proc insert_spare_cells {die_width die_height} {
  set lines {}
  set apb [placed_centre {u_apb_regs.*}]
  lappend lines [format "apb centre %.2f %.2f um (%d cells)" {*}$apb]
  lappend lines {*}[add_spare_ring apb [lrange $apb 0 1] 12.0 6 pclk 3]
  set seq [placed_centre {u_decoder_core.u_sequencer.* u_decoder_core.u_lane_gate.* u_decoder_core.u_network_gate.*}]
  lappend lines [format "seq centre %.2f %.2f um (%d cells)" {*}$seq]
  lappend lines {*}[add_spare_ring seq [lrange $seq 0 1] 10.0 3 clk 2]
  set index 0
  foreach {share_x share_y} {
    0.20 0.50  0.30 0.30  0.45 0.65  0.55 0.40
    0.72 0.25  0.78 0.75  0.85 0.45  0.93 0.60
  } {
    set x [expr {$share_x * $die_width}]
    set y [expr {$share_y * $die_height}]
    lappend lines [add_spare_cluster field $index $x $y clk 2]
    incr index
  }
  set gates 0
  set flops 0
  foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "flop"} {
      incr flops
    } elseif {![string match TIE* [[$inst getMaster] getName]]} {
      incr gates
    }
  }
  lappend lines "spare gates $gates, spare flops $flops"
  return $lines
}
