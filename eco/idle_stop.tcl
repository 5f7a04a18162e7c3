# ECO a, idle stop: a cube that has converged stops at its barrier, and the
# lane and queue clock gates stay closed until the next window.
#
# The sequencer's start of the next pass and its stop now also look at the
# convergence condition, which revision A already forms for its window
# record. The patch plan (scripts/eco_cone.py on the resynthesised RTL)
# rebuilds those two signals from nets that the routed database already has,
# so the registers behind them follow without change.

source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/eco.tcl
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $layout_dont_use

set report_dir [stage_dir eco]
set before [placement_record]

# The patch sits beside the sequencer and the lane and queue gate enables,
# so it takes the spares of the seq clusters first and the field clusters
# after them, no further than 40 um from its place: one period of 709 ps
# has no room for a long detour. The new revision bit of ID is on pclk
# beside the APB registers and reaches up to 80 um into the apb clusters.
set spare_reach [dict create spare_seq_* 40.0 spare_field_* 40.0 spare_apb_* 80.0]
set flop_patterns [dict create clk {spare_seq_*flop* spare_field_*flop*}]

# The patch comes mapped several ways; the mapping that leaves the fewest
# cells without a spare is taken.
lassign [choose_patch_plan $::env(ECO_PLAN) $spare_reach $flop_patterns] plan lines
write_lines $report_dir/plans.txt $lines

# Every cell of the start database, fill included, stays where it is: the
# round changes wires and vias only.
global_route -start_incremental

set result [apply_patch $plan a $spare_reach $flop_patterns]
write_lines $report_dir/patch.txt [dict get $result report]

# The old logic of the two signals now drives nothing.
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
