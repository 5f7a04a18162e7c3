# Placed design at the slow corner: setup timing, utilisation, cells by kind, SLVT share

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
read_stage place placed
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report_dir [stage_dir report]

# timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
check_setup -verbose > $report_dir/check_setup.txt
report_checks -path_delay max -slack_max 0 -group_path_count 1000000 -format end > $report_dir/failing.txt
set failing 0
set failing_file [open $report_dir/failing.txt]
foreach line [split [read $failing_file] \n] {
  if {[string match *VIOLATED* $line]} {
    incr failing
  }
}
close $failing_file
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# area and utilisation over the core
lassign [cell_census] counts areas thresholds
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach kind {logic buffer flop clock_gate tap macro} {
  if {[dict exists $areas $kind]} {
    set used [expr {$used + [dict get $areas $kind]}]
  }
}
set standard_cells [tcl::mathop::+ {*}[dict values $thresholds]]
set slvt [expr {[dict exists $thresholds SL] ? [dict get $thresholds SL] : 0}]
set slvt_pct [expr {100.0 * $slvt / $standard_cells}]

set lines [list \
  [format "setup WNS           %8.1f ps" $setup_wns] \
  [format "setup TNS           %8.1f ps" $setup_tns] \
  [format "failing endpoints   %8d" $failing] \
  [format "hold WNS (ideal)    %8.1f ps" $hold_wns] \
  [format "core area           %8.1f um2" $core_area] \
  [format "utilisation         %8.1f %%" [expr {100.0 * $used / $core_area}]]]
foreach kind {flop clock_gate logic buffer tap macro} {
  if {![dict exists $counts $kind]} continue
  lappend lines [format "%-19s %8d cells %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
foreach tag {R L SL} {
  set count [expr {[dict exists $thresholds $tag] ? [dict get $thresholds $tag] : 0}]
  lappend lines [format "threshold %-9s %8d cells %6.1f %%" $tag $count [expr {100.0 * $count / $standard_cells}]]
}
write_lines $report_dir/summary.txt $lines

# scan chains as stitched
trace_scan_chains $chain_clocks $first_stage_pattern $report_dir/chains.txt

# The specification allows SLVT on at most 35% of the cells.
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
if {$slvt_pct > $slvt_limit} {
  error [format "SLVT share %.1f%% is over %.1f%%" $slvt_pct $slvt_limit]
}
