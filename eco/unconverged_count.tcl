# ECO b, unconverged count: an 8-bit saturating count on pclk of the cubes
# that left with RECENT set, read at UNCONVERGED, which holds irq low while
# it is not zero; the ID register's revision goes from 0x0A to 0x0B.
#
# The count takes eight spare flops of the APB clusters, which are already
# on pclk leaves and in scan chain 31. Its increment, clear and saturation,
# the read of UNCONVERGED, the new revision bit and the mask of irq are
# patched in from nets that the routed database already has (the patch plan
# of scripts/eco_cone.py on the resynthesised RTL).

source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/eco.tcl
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $layout_dont_use

set report_dir [stage_dir eco]
set before [placement_record]

# All of the patch is on pclk (10 ns) beside the APB registers: it takes
# the spares of the apb clusters, up to 80 um from its place.
set spare_reach [dict create spare_apb_* 80.0]
set flop_patterns [dict create pclk {spare_apb_*flop*}]

# The patch comes mapped several ways; the mapping that leaves the fewest
# cells without a spare is taken.
lassign [choose_patch_plan $::env(ECO_PLAN) $spare_reach $flop_patterns] plan lines
write_lines $report_dir/plans.txt $lines

# Every cell of the start database, fill included, stays where it is: the
# round changes wires and vias only.
global_route -start_incremental

set result [apply_patch $plan b $spare_reach $flop_patterns]
write_lines $report_dir/patch.txt [dict get $result report]

# The chains keep their order and length: the count's flops were spares in
# them and now capture the count. The tester gets where each one sits.
write_lines $report_dir/scan.txt [scan_chain_report $result]
write_lines $report_dir/registers.txt [register_flop_names $plan $result]

# The old read data of the count's address and the old mask of irq now
# drive nothing.
set touched {}
foreach name [dict get $result touched] {
  dict set touched $name 1
}
set reclaimed [reclaim_dead_logic touched]
write_lines $report_dir/reclaimed.txt $reclaimed

# the changed nets are routed again; other wires stay
set rerouted [dict keys $touched]
destroy_wires $rerouted
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antenna.txt]

global_connect
check_placement -verbose
write_db $report_dir/routed.odb

lassign [placement_changes $before [placement_record]] added removed_cells moved resized
write_eco_summary $report_dir/summary.txt $result $added $removed_cells $moved $resized $reclaimed $rerouted $violations $antennas
