# Layout picture from a DEF

set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(FLOW_BUILD)/place/placed.def"}]
set image [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(RUNS_DIR)/$::env(DESIGN)_placed.png"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

# cells, macros, keep-out and the top power mesh
set options {}
foreach {control value} {
  Layers/* false
  Layers/M9 true
  Nets/* false
  Nets/Power true
  Nets/Ground true
  Instances/Physical/* false
  Misc/Instances/Names false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 1200 {*}$options $image
