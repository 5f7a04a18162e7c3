# Floorplan: outline, macros by data flow, thermal keep-out, taps, pins, scan swap

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_DIR)/$design.v
link_design $design
read_sdc $::env(SDC_FUNC)

set report_dir [stage_dir floorplan]

# synthesised area
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
lassign [cell_census] synth_counts synth_areas synth_thresholds
set synth_cells [tcl::mathop::+ {*}[dict values $synth_thresholds]]
set synth_slvt [expr {[dict exists $synth_thresholds SL] ? [dict get $synth_thresholds SL] : 0}]

# Outline, fixed at RTL freeze: a 1.6:1 die whose core held the synthesised
# cells and macros at 56%. The die edge sits a fixed margin outside the core,
# the height is whole rows and the width a common multiple of the site width
# and the M5 pitch. The specification gives the derivation; the numbers stay
# fixed so that a resynthesis or an ECO cannot move the outline, and the
# outline record below gives the starting utilisation they now hold.
set utilisation 0.56
set margin 2.16
set die_width 357.696
set die_height 223.560
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform/openRoad/make_tracks.tcl

# west strip: arriving syndrome stores, pins west towards the input stage
set arriving [insts_of_master fakeram_256x128]
expect_count $arriving 2 fakeram_256x128
set arriving_x [snap [expr {$core_x0 + 0.06 * $die_width}] 0.432]
set north_y [snap [expr {$core_y1 - 84.0}] 2.16]
set south_y $core_y0
# The x-line store goes north and the y-line store south, by index or else by name.
set order 0
foreach inst $arriving {
  set axis [lindex [path_indices $inst] end]
  if {$axis eq ""} {
    set axis $order
  }
  place_macro $inst $arriving_x [expr {$axis == 0 ? $north_y : $south_y}] R0
  incr order
}

# Cube field: one column per bank, buffer 0 north and buffer 1 south. Each
# macro sits at the east side of its column so the channel west of it holds
# its port logic and flip read-modify-write.
set cube_x0 [expr {0.125 * $die_width}]
set cube_x1 [expr {0.653 * $die_width}]
set column_width [expr {($cube_x1 - $cube_x0) / 4.0}]
set cube_banks [insts_of_master fakeram7_256x256]
expect_count $cube_banks 8 fakeram7_256x256
foreach inst $cube_banks {
  set indices [path_indices $inst]
  if {[llength $indices] >= 2} {
    lassign [lrange $indices end-1 end] buffer bank
  } else {
    set buffer [expr {[lindex $indices 0] / 4}]
    set bank [expr {[lindex $indices 0] % 4}]
  }
  set x [snap [expr {$cube_x0 + ($bank + 1) * $column_width - 33.25}] 0.432]
  place_macro $inst $x [expr {$buffer == 0 ? $north_y : $south_y}] R0
}

# Decode field: three axis columns of four banks, spaced evenly in height
set decode_x0 [expr {0.70 * $die_width}]
set decode_x1 [expr {0.90 * $die_width}]
set axis_width [expr {($decode_x1 - $decode_x0) / 3.0}]
set regfile_gap [expr {($core_height - 4 * 33.6) / 5.0}]
set syndrome_banks [insts_of_master fakeregfile_128x64]
expect_count $syndrome_banks 12 fakeregfile_128x64
foreach inst $syndrome_banks {
  set indices [path_indices $inst]
  if {[llength $indices] >= 2} {
    lassign [lrange $indices end-1 end] axis bank
  } else {
    set axis [expr {[lindex $indices 0] / 4}]
    set bank [expr {[lindex $indices 0] % 4}]
  }
  set x [snap [expr {$decode_x0 + ($axis + 1) * $axis_width - 8.36}] 0.432]
  set y [snap [expr {$core_y0 + $regfile_gap + $bank * (33.6 + $regfile_gap)}] 2.16]
  place_macro $inst $x $y R0
}

# Thermal sensor keep-out: no cells and no M1 to M4 wires
set keepout_x [expr {0.35 * $die_width}]
set keepout_y [expr {0.5 * $die_height}]
set keepout [list [expr {$keepout_x - 12}] [expr {$keepout_y - 12}] [expr {$keepout_x + 12}] [expr {$keepout_y + 12}]]
# Rows stop a little short of the keep-out, so that no rail ends within spacing of its obstruction.
lassign $keepout x0 y0 x1 y1
cut_rows_in_box [expr {$x0 - 1.08}] [expr {$y0 - 0.54}] [expr {$x1 + 1.08}] [expr {$y1 + 0.54}]
add_keepout {*}$keepout {M1 M2 M3 M4}

# taps within 25 um, rows cut 2 um clear of macros
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 2 -halo_width_y 2

# pins by edge
set input_ports [port_names $input_port_patterns]
set output_ports [port_names $output_port_patterns]
set apb_ports [port_names [concat pclk presetn $apb_port_patterns]]
set scan_inputs [port_names {scan_en test_mode scan_in[*]}]
set scan_outputs [port_names {scan_out[*]}]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $input_ports -region left:*
set_io_pin_constraint -pin_names $output_ports -region right:*
# APB pins along the north edge east of the cube field, where no macro
# reaches the edge and their registers can stand beside them
set_io_pin_constraint -pin_names $apb_ports -region top:[expr {0.66 * $die_width}]-[expr {$die_width - 5}]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$centre - 4}]-[expr {$centre + 4}]
set_io_pin_constraint -pin_names $scan_inputs -region bottom:5-[expr {$centre - 8}]
set_io_pin_constraint -pin_names $scan_outputs -region bottom:[expr {$centre + 8}]-[expr {$die_width - 5}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5

swap_scan_flops

# outline record
lassign [cell_census] counts areas thresholds
write_lines $report_dir/outline.txt [list \
  [format "synthesised cell area   %10.1f um2" $cell_area] \
  [format "macro area              %10.1f um2" $macro_area] \
  [format "synthesised cells       %10d" $synth_cells] \
  [format "SLVT share at synthesis %10.1f %%" [expr {100.0 * $synth_slvt / $synth_cells}]] \
  {*}[lmap kind {flop clock_gate logic buffer} {format "%-23s %10d cells %10.1f um2" "$kind at synthesis" [dict get $synth_counts $kind] [dict get $synth_areas $kind]}] \
  [format "utilisation target      %10.2f" $utilisation] \
  [format "die                     %10.3f x %.3f um, %.1f um2, aspect %.3f" $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]] \
  [format "core                    %10.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]] \
  [format "start utilisation       %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  [format "keep-out                %.2f %.2f %.2f %.2f um" {*}$keepout] \
  [format "taps                    %10d" [dict get $counts tap]]]

save_stage floorplan floorplan
