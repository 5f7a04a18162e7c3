# Setup and hold ECO on the routed database at one corner, on extracted
# wires: only the ends that miss are repaired, and the changed nets routed

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

set report_dir [stage_dir eco_timing]
set label [string tolower $corner]

# port budgets from the tree as routed
extract_parasitics {*}$timing_extract_args
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_max_transition [expr {$corner eq "FF" ? $signal_max_slew_fast : $signal_max_slew}] [current_design]
report_checks -path_delay max -slack_max 0 -group_path_count 10000 -format end > $report_dir/${label}_setup_before.txt
report_checks -path_delay min -slack_max 0 -group_path_count 10000 -format end > $report_dir/${label}_hold_before.txt
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Slew and capacitance are repaired at the slow corner, where they bind.
# There setup is repaired to a margin, so that the ECOs of revision B and
# sign-off's own extraction do not start at zero; the fast corner only
# keeps setup from going negative. Fill is taken out for new cells and
# laid again after routing.
set eco_setup_margin [expr {$corner eq "SS" ? 20 : 0}]
set violations 0
if {$corner eq "SS" || $setup_before < 0 || $hold_before < $eco_hold_margin} {
  remove_fillers
  routed_timing_repair [expr {$corner eq "SS"}] $eco_setup_margin $eco_hold_margin $report_dir/${label}_drc.rpt
  set violations [detailed_route_num_drvs]
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
write_db $::env(ECO_OUTPUT)

extract_parasitics {*}$timing_extract_args
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/${label}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/${label}_hold.txt
report_checks -path_delay min -slack_max 0 -group_path_count 10000 -format end > $report_dir/${label}_hold_after.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/${label}_limits.txt
write_lines $report_dir/${label}_summary.txt [concat [list \
  [format "setup WNS before    %8.1f ps" $setup_before] \
  [format "hold WNS before     %8.1f ps" $hold_before]] [stage_summary] [list \
  "router violations   $violations"]]
check_slvt_share
