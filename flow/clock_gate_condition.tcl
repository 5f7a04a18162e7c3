# The flow's readings of a final layout at one corner, on whichever copy of
# the sequential Liberty the build folder's lib/ holds: the worst minimum
# pulse width checks, the block's timing model and the power of the clock
# gates. Run once on the flow's own copy (the clock gate's ENA/SE condition
# out of every group) and once on a copy that keeps the condition in the
# internal-power and pulse-width groups (scripts/timing_only_condition.py);
# runs/timing-02-clock-gate-condition.rst compares the two.
#
#   FLOW_BUILD=DIR CHECK_DB=ODB CHECK_SPEF=SPEF CORNER=SS|TT|FF MODE=func

source [file join [file dirname [info script]] setup.tcl]
source $::env(CHECK_HOOKS)
set mode $::env(MODE)
set sdc_file [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
time_inputs_one_at_a_time
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set out_dir [stage_dir condition]
set label ${mode}_$corner

# which copy was read: the number of conditions left in each
set kept {}
foreach lib [concat $::env($corner_libs)] {
  set path [liberty_for_flow $lib]
  if {![string match *_SEQ_* [file tail $lib]]} continue
  set in [open $path]
  set text [read $in]
  close $in
  lappend kept "[file tail $path]: [regexp -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text] conditions"
}
write_lines $out_dir/$label.libraries.txt [list [join $kept \n]]

# minimum pulse width: every check, one row a pin and edge
report_check_types -min_pulse_width -max_count 1000000 -digits 1 -no_line_splits > $out_dir/$label.pulse_width.txt

# the block's timing model, whose clk and pclk pins carry the pulse width
write_timing_model -library_name fec3d_$corner -cell_name $design $out_dir/$label.lib

# power with the timer's default activity, the same for both copies
report_power -digits 3 > $out_dir/$label.power.txt
report_power -digits 4 -instances [get_cells -hierarchical -filter "ref_name =~ ICG*"] > $out_dir/$label.power_gates.txt
puts "clock gates: [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]"
