# Picture of an ECO round: the area around the cells the round changed, with
# the signal wires on M1 to M3. ECO_CELLS names a file with one instance name
# a line; PICTURE_DEF is the round's final DEF. The image is drawn without a
# display, which cannot highlight, so the changed cells' boxes in pixels go
# to PICTURE_FILE.marks, one 'x0,y0 x1,y1' a line, for the marking step.

set image $::env(PICTURE_FILE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set names {}
set in [open $::env(ECO_CELLS)]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line ne ""} {
    lappend names $line
  }
}
close $in
if {![llength $names]} {
  error "no changed cell named in $::env(ECO_CELLS)"
}

set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set dbu [$block getDbUnitsPerMicron]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(PICTURE_DEF)"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}

# the changed cells with 20 um around them, cells, pins' wires and the
# highlight on top
set margin [expr {20 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
set options {
  Layers/* false
  Layers/M1 true
  Layers/M2 true
  Layers/M3 true
  Nets/* false
  Nets/Signal true
  Instances/* true
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
}
set arguments {}
foreach {control value} $options {
  lappend arguments -display_option [list $control $value]
}
set resolution 0.02
save_image -area $area -resolution $resolution {*}$arguments $image

# each cell's box grown by 1 um, in pixels from the image's top left corner
lassign $area ax0 ay0 ax1 ay1
set marks [open $image.marks w]
foreach name $names {
  set box [[$block findInst $name] getBBox]
  set px0 [expr {int((([$box xMin] / double($dbu)) - 1 - $ax0) / $resolution)}]
  set px1 [expr {int((([$box xMax] / double($dbu)) + 1 - $ax0) / $resolution)}]
  set py0 [expr {int(($ay1 - ([$box yMax] / double($dbu)) - 1) / $resolution)}]
  set py1 [expr {int(($ay1 - ([$box yMin] / double($dbu)) + 1) / $resolution)}]
  puts $marks "$px0,$py0 $px1,$py1"
}
close $marks
puts "eco picture: [llength $names] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
