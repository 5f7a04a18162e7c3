# Clock trees for clk and pclk at the slow corner, then timing repair

source [file join [file dirname [info script]] setup.tcl]
read_stage place placed
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# Trunks are routed on M5 and above, whose resistance is well under the
# platform's clock wire value.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

set report_dir [stage_dir clock]
report_clock_skew > $report_dir/skew.txt
report_checks -path_delay max -digits 1 > $report_dir/setup.txt
report_checks -path_delay min -digits 1 > $report_dir/hold.txt

save_stage clock clock
