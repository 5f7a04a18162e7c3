# ECO patch of scripts/eco_cone.py mapped onto the spare cells' types

set dir $::env(PATCH_DIR)
set name [expr {[info exists ::env(PATCH_NAME)] ? $::env(PATCH_NAME) : "patch_mapped"}]
set_thread_count 1

# Every other cell is barred, and SPARE_BARRED leaves some spare types out
# as well, so that a mapping leans on the others.
read_liberty {*}$::env(SPARE_LIBS)
set_dont_use *
unset_dont_use $::env(SPARE_CELLS)
set barred [expr {[info exists ::env(SPARE_BARRED)] ? $::env(SPARE_BARRED) : ""}]
if {[llength $barred]} {
  set_dont_use $barred
}

read_rtl -top eco_patch $dir/patch.v
synthesize -goal area -effort high

write_netlist -noattr $dir/$name.v
report_cell_usage > $dir/$name.cells.txt
