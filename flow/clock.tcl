# Clock trees for clk and pclk at the slow corner, then timing repair

source [file join [file dirname [info script]] setup.tcl]
read_stage place placed
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

set report_dir [stage_dir clock]

# Trunks are routed on M5 and above, whose resistance is well under the
# platform's clock wire value.
set_wire_rc -clock -layer M5

# SRAMs off the tree until it is built
set macro_pins [detach_macro_clocks clk]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -max_slew $clock_leaf_slew
write_lines $report_dir/macro_clocks.txt [hang_macro_clocks $macro_pins clk $macro_clock_buffer]
repair_clock_nets

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# useful skew where a clock gate near the root leaves little common path
estimate_parasitics -placement
set lines [delay_capture_clocks $useful_skew_slack $useful_skew_out_margin $useful_skew_hold_margin \
  $useful_skew_buffer $useful_skew_count]
write_lines $report_dir/useful_skew.txt $lines

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/skew.txt
report_clock_latency > $report_dir/latency.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold.txt
write_lines $report_dir/summary.txt [stage_summary]
check_slvt_share

save_stage clock clock
