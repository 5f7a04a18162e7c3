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
# after them. A gate further than this from its place becomes a new cell
# (um): one period of 709 ps has no room for a long detour.
set spare_patterns {spare_seq_* spare_field_*}
set flop_patterns [dict create clk {spare_seq_*flop* spare_field_*flop*}]
set spare_reach 40.0

# The patch comes mapped several ways; the mapping that needs the fewest new
# cells on the spares left is taken.
lassign [choose_patch_plan $::env(ECO_PLAN) $spare_patterns $flop_patterns $spare_reach] plan lines
write_lines $report_dir/plans.txt $lines

# Fill makes room for new cells and comes back after routing. Every cell
# that is there now is locked, so only new cells move.
remove_fillers
set locked [lock_placement]
global_route -start_incremental

set result [apply_patch $plan a $spare_patterns $flop_patterns $spare_reach]
write_lines $report_dir/patch.txt [dict get $result report]

# The old logic of the two signals now drives nothing.
set touched {}
foreach name [dict get $result touched] {
  dict set touched $name 1
}
set removed [sweep_dead_logic touched]
write_lines $report_dir/removed.txt $removed

place_new_cells $locked

# the changed nets are routed again; other wires stay
set rerouted [dict keys $touched]
destroy_wires $rerouted
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antenna.txt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $report_dir/antenna.txt]
}

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $report_dir/routed.odb

lassign [placement_changes $before [placement_record]] added removed_cells moved resized
write_eco_summary $report_dir/summary.txt $result $added $removed_cells $moved $resized $rerouted $violations $antennas
