# Final layout in one mode at one corner: slack, constraint checks, clock tree

source [file join [file dirname [info script]] setup.tcl]
source $::env(CHECK_HOOKS)
set mode $::env(MODE)
set sdc_file [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
read_db $::env(CHECK_DB)
source $platform/setRC.tcl

# Each input of a gate is timed alone, as sign-off times it. Where one net
# drives several inputs of a gate, the router otherwise adds delay, which
# read the sequencer's occupancy_seen paths 13 ps short of sign-off at SS.
time_inputs_one_at_a_time

# The SDC is read on the extracted wires, so that port budgets count from
# the mean arrival of the tree as built. The wires are the final SPEF of
# flow/extract.tcl, extracted as sign-off extracts them: the router's own
# extraction read 7% more capacitance and setup at SS 9 ps short.
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
set_propagated_clock [all_clocks]

set report_dir $::env(CHECK_DIR)
file mkdir $report_dir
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

report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/$label.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/$label.hold.txt
report_checks -path_delay max -slack_max 0 -group_path_count 10000 -format end > $report_dir/$label.setup_failing.txt
report_checks -path_delay min -slack_max 0 -group_path_count 10000 -format end > $report_dir/$label.hold_failing.txt

proc write_quietly {path lines} {
  set out [open $path w]
  puts $out [join $lines \n]
  close $out
}

# Every pin of the clock trees, from the clock ports through buffers,
# inverters and clock gates down to the clock pins of registers and macros
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set tree_lines {}
set sinks {}
foreach clock_port $clock_ports {
  set port [get_ports $clock_port]
  lappend tree_lines [format "%-10s %-6s %8.1f  %s" port $clock_port [pin_slew $port] $clock_port]
  set pending [list [[[block] findBTerm $clock_port] getNet]]
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [sta::db_to_sta_pin $iterm]
      set name [get_full_name $pin]
      set kind [expr {[$master isBlock] ? "macro" : [cell_kind $master]}]
      if {[$iterm isOutputSignal]} {
        lappend tree_lines [format "%-10s %-6s %8.1f  %s" ${kind}_out $clock_port [pin_slew $pin] $name]
        continue
      }
      lappend tree_lines [format "%-10s %-6s %8.1f  %s" $kind $clock_port [pin_slew $pin] $name]
      if {$kind eq "flop"} {
        foreach clock [get_property $pin clocks] {
          set early [get_property $pin arrival_min_rise]
          set late [get_property $pin arrival_max_rise]
          dict set sinks [get_name $clock] $name [list $early $late]
        }
      } elseif {$kind ne "macro"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
write_quietly $report_dir/$label.clock_tree.txt $tree_lines

# registers on port paths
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

# Register clock pins by clock: early and late arrival, and whether a port
# path starts or ends there. Sign-off takes the mean of the two as a pin's
# arrival.
set sink_lines {}
dict for {clock pins} $sinks {
  dict for {name arrivals} $pins {
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    set at_port [dict exists $port_registers $inst]
    lappend sink_lines [format "%-6s %8.1f %8.1f %d  %s" $clock {*}$arrivals $at_port $name]
  }
}
write_quietly $report_dir/$label.clock_sinks.txt $sink_lines

set periods {}
foreach clock [all_clocks] {
  lappend periods [format "period_%-12s %8.1f" [get_name $clock] [get_property $clock period]]
}
set lines [concat [list \
  [format "setup_wns_ps        %8.1f" [sta::worst_slack -max]] \
  [format "setup_tns_ps        %8.1f" [sta::total_negative_slack -max]] \
  [format "hold_wns_ps         %8.1f" [sta::worst_slack -min]] \
  [format "hold_tns_ps         %8.1f" [sta::total_negative_slack -min]] \
  [format "unmatched           %8d" [llength $unmatched]]] $periods]
foreach line $unmatched {
  lappend lines "unmatched: $line"
}
write_lines $report_dir/$label.txt $lines

# scan_en is a constant in both modes, so no timing check sees its tree. In
# shift mode its case analysis is lifted here, the port is launched at 0 ps
# on each clock in turn, and the latest arrival at any SE pin (scan flops
# and clock gates) of that clock is reported with its setup slack against
# the next shift edge, which is what the tester needs between changing
# scan_en and the next clock edge. A launch on the other clock would time
# the pin against the bound of the clock crossings instead.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set count 0
  set latest ""
  set tightest ""
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock [get_ports scan_en]
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_name [get_property $path endpoint_clock]] ne [get_name $clock]} continue
      incr count
      set arrival [get_property $path arrival]
      set slack [get_property $path slack]
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name [get_property $path endpoint]]]
      }
      if {$tightest eq "" || $slack < [lindex $tightest 0]} {
        set tightest [list $slack [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  set lines [list [format "scan_en_paths        %8d" $count]]
  if {$count} {
    lappend lines [format "scan_en_arrival_ps   %8.1f" [lindex $latest 0]]
    lappend lines [format "scan_en_slack_ps     %8.1f" [lindex $tightest 0]]
    lappend lines [format "shift_period_ps      %8.1f" [get_property [get_clocks clk] period]]
    lappend lines "scan_en_latest_pin   [lindex $latest 1]"
    lappend lines "scan_en_tightest_pin [lindex $tightest 1]"
  }
  write_lines $report_dir/$label.scan_enable.txt $lines
}
