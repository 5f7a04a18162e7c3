# Final layout in one mode at one corner: slack, clock slew and skew, constraint checks

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set sdc_file [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
read_db $::env(CHECK_DB)
source $platform/setRC.tcl

# The SDC is read on the extracted wires, so that port budgets count from
# the mean arrival of the tree as built.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
set_propagated_clock [all_clocks]

set report_dir [stage_dir gates]
set label ${mode}_$corner

# constraints that match nothing
set unmatched {}
foreach line [split $sdc_log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend unmatched $line
  }
}

# unconstrained endpoints and other faults of the constraints
tee -variable setup_log {check_setup -verbose}
write_lines $report_dir/$label.check_setup.txt [list $setup_log]
set unconstrained 0
foreach line [split $setup_log \n] {
  if {[regexp {^\s*Warning: There (?:is|are) (\d+)} $line -> count]} {
    incr unconstrained $count
  }
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/$label.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/$label.hold.txt
report_checks -path_delay min -slack_max 0 -group_path_count 10000 -format end > $report_dir/$label.hold_failing.txt

# Clock pins of registers, macros and clock gates left out as sign-off does
set sinks {}
set worst_slew 0.0
set slew_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[[[[block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin [get_full_name $pin]
  }
  foreach clock [get_property $pin clocks] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set sinks [get_name $clock] [get_full_name $pin] [expr {($early + $late) / 2}]
  }
}

# registers on port paths, against each clock's mean
set port_registers {}
foreach end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_property $pin instance]] 1
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_property $pin instance]] 1
  }
}
set lines [list \
  [format "setup_wns_ps        %8.1f" [sta::worst_slack -max]] \
  [format "setup_tns_ps        %8.1f" [sta::total_negative_slack -max]] \
  [format "hold_wns_ps         %8.1f" [sta::worst_slack -min]] \
  [format "hold_tns_ps         %8.1f" [sta::total_negative_slack -min]] \
  [format "clock_slew_ps       %8.1f  %s" $worst_slew $slew_pin] \
  [format "unconstrained       %8d" $unconstrained] \
  [format "unmatched           %8d" [llength $unmatched]]]
dict for {clock pins} $sinks {
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst_port 0.0
  set worst_name ""
  foreach pin [dict keys $pins] {
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![dict exists $port_registers $inst]} continue
    set off [expr {abs([dict get $pins $pin] - $mean)}]
    if {$off > $worst_port} {
      set worst_port $off
      set worst_name $pin
    }
  }
  lappend lines [format "clock_mean_%-8s %8.1f" $clock $mean]
  lappend lines [format "clock_skew_%-8s %8.1f" $clock [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  lappend lines [format "port_skew_%-9s %8.1f  %s" $clock $worst_port $worst_name]
}
foreach line $unmatched {
  lappend lines "unmatched: $line"
}
write_lines $report_dir/$label.txt $lines
