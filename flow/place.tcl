# Placement: global placement, scan stitching by location, repair, detailed placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
read_stage pdn pdn
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

set report_dir [stage_dir place]

global_placement -timing_driven -density 0.55

stitch_scan_chains $chain_clocks $first_stage_pattern $report_dir/chains.txt

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place placed
