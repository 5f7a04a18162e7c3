# Layout picture from a DEF: placed cells and macros, and the signal wires of a routed layout

set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(FLOW_BUILD)/place/placed.def"}]
set image [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(RUNS_DIR)/$::env(DESIGN)_placed.png"}]
set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

# Cells and macros always; taps, fill and the supply grid never. M1 shows
# the cells' own shapes.
set options {
  Layers/* false
  Layers/M1 true
  Nets/* false
  Instances/* true
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
}
if {$routes} {
  lappend options Nets/Signal true Nets/Clock true
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lappend options Layers/$layer true
  }
}
set arguments {}
foreach {control value} $options {
  lappend arguments -display_option [list $control $value]
}
# Cells narrower than a pixel are not drawn, so the image is drawn finely
# and scaled down afterwards.
save_image -resolution 0.06 {*}$arguments $image
