# Worst setup paths of the final layout by group, and the slack of the
# registers that the revision B changes touch

source [file join [file dirname [info script]] setup.tcl]
source $::env(CHECK_HOOKS)
read_db $::env(CHECK_DB)
source $platform/setRC.tcl

# each gate input timed alone, as in flow/corner.tcl
time_inputs_one_at_a_time

# TIMING_SPEF names the parasitics to read (the final SPEF, or sign-off's)
# in place of the router's own extraction, which reads setup at SS about
# 9 ps short of sign-off.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  set parasitics $::env(TIMING_SPEF)
} else {
  extract_parasitics {*}$timing_extract_args
  set parasitics "flow extraction"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set report_dir $::env(CHECK_DIR)
file mkdir $report_dir
set label func_$corner
set path_count [expr {[info exists ::env(GROUP_PATHS)] ? $::env(GROUP_PATHS) : 20}]

# pins by role
set macro_cells {}
set macro_inputs {}
set register_clocks {}
set register_data {}
set gate_enables {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macro_cells $name
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend macro_inputs $name/[[$iterm getMTerm] getName]
      }
    }
    continue
  }
  switch [cell_kind $master] {
    flop {
      lappend register_clocks $name/CLK
      lappend register_data $name/D $name/SI
    }
    clock_gate {
      lappend gate_enables $name/ENA
    }
  }
}
set macro_cells [get_cells $macro_cells]
set macro_inputs [get_pins $macro_inputs]
set register_clocks [get_pins $register_clocks]
set register_data [get_pins $register_data]
set gate_enables [get_pins $gate_enables]
set data_inputs [all_inputs -no_clocks]

# One line a path: slack, the clock arrival at both ends, the data path's
# stages and length, the slowest stage, and the hold buffers on it, which
# hold repair names hold*. A macro's data delay starts after its access time.
proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set bbox [[[block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set bbox [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

proc clock_arrival {pin side} {
  if {$pin eq "" || $pin eq "NULL" || [get_property $pin is_port]} {
    return 0.0
  }
  set value [get_property $pin arrival_${side}_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc start_clock_pin {start} {
  if {[get_property $start is_port]} {
    return ""
  }
  set inst [get_full_name [get_property $start instance]]
  foreach name {CLK clk rclk wclk} {
    set pin [get_pins -quiet $inst/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}

proc path_line {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set stages 0
  set length 0
  set slowest_delay -1
  set slowest ""
  set hold_buffers 0
  set hold_delay 0.0
  set previous_time $first
  set previous_location [pin_location $start]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set location [pin_location $pin]
    set length [expr {$length + abs([lindex $location 0] - [lindex $previous_location 0]) + abs([lindex $location 1] - [lindex $previous_location 1])}]
    set previous_location $location
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr stages
      set inst [get_property $pin instance]
      set delay [expr {$time - $previous_time}]
      if {$delay > $slowest_delay} {
        set slowest_delay $delay
        set slowest "[get_property $inst ref_name] [format %.1f $delay]"
      }
      if {[string match hold* [get_full_name $inst]]} {
        incr hold_buffers
        set hold_delay [expr {$hold_delay + $delay}]
      }
    }
    set previous_time $time
  }
  set launch [clock_arrival [start_clock_pin $start] max]
  set capture [clock_arrival [get_property $end endpoint_clock_pin] min]
  return [format "%7.1f %6.1f %6.1f %6.1f %3d %6.1f %2d %6.1f  %-26s %s -> %s" \
    [get_property $end slack] $launch $capture [expr {$last - $first}] $stages [microns $length] \
    $hold_buffers $hold_delay $slowest [get_full_name $start] [get_full_name $finish]]
}

set header [format "%7s %6s %6s %6s %3s %6s %2s %6s  %-26s %s" \
  slack launch capture data n length hb hold "slowest stage" "startpoint -> endpoint"]

proc group_report {title paths} {
  set lines [list "" "$title: [llength $paths] paths" $::header]
  foreach end $paths {
    lappend lines [path_line $end]
  }
  return $lines
}

# find_timing_paths counts by path group (clk, pclk, exceptions), so the
# groups' lists are merged and cut to the worst count.
proc path_slack {end} {
  return [get_property $end slack]
}

proc compare_slack {a b} {
  return [expr {[path_slack $a] < [path_slack $b] ? -1 : [path_slack $a] > [path_slack $b]}]
}

proc worst_paths {count args} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 {*}$args]
  return [lrange [lsort -command compare_slack $paths] 0 [expr {$count - 1}]]
}

set lines [list "Worst setup paths by group, $label, parasitics: $parasitics" \
  "slack, clock arrival at launch (late) and capture (early), data delay (ps); stages, Manhattan length through the stages (um);" \
  "hold buffers and their delay (ps); slowest stage"]
set full_paths {}
foreach {title selection} [list \
  "macro to register" [list -from $macro_cells -to $register_data] \
  "register to macro" [list -from $register_clocks -to $macro_inputs] \
  "read-modify-write, macro to macro" [list -from $macro_cells -to $macro_inputs] \
  "input ports" [list -from $data_inputs] \
  "output ports" [list -to [all_outputs]] \
  "register to register" [list -from $register_clocks -to $register_data] \
  "clock-gate enables" [list -to $gate_enables]] {
  set paths [worst_paths $path_count {*}$selection]
  lappend lines {*}[group_report $title $paths]
  lappend full_paths "==== $title"
  foreach end [lrange $paths 0 1] {
    lappend full_paths [get_property $end endpoint]
  }
}
write_lines $report_dir/timing_groups_$label.txt $lines

# Full reports of the two worst paths of each group
set paths_file $report_dir/timing_groups_paths_$label.txt
file delete $paths_file
foreach entry $full_paths {
  if {[string match ====* $entry]} {
    set out [open $paths_file a]
    puts $out "\n$entry"
    close $out
    continue
  }
  report_checks -path_delay max -to $entry -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}

# Registers of the cones that revision B changes, worst slack by register
# name with its bits folded: the sequencer's pass control, its clock
# enables and the clock gates they drive, and the APB registers. Marked
# with * are the sequencer's registers whose next state reads stop,
# next_start, pass_start, barrier or converging.
set pass_control {phase pass_index pass_axis drop_crossing read_axis update_axis update_second reading next_step
  settle commit_through step_valid decoded_pass pushed_pass counted_steps passes_completed history history_count
  converged corrections_total first_end passes_end commit xy_free flush lane_clock_enable network_clock_enable}

proc register_stem {name} {
  set stem [string map {\\ {}} $name]
  regsub {\$_[A-Z0-9_]+$} $stem {} stem
  regsub -all {\[\d+\]} $stem {[*]} stem
  return $stem
}

proc slack_by_register {pattern marked} {
  set worst {}
  set from {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [cell_kind [$inst getMaster]] ne "flop"} continue
    set end [lindex [find_timing_paths -path_delay max -to [get_pins $name/D] -group_path_count 1] 0]
    if {$end eq ""} continue
    set slack [get_property $end slack]
    set stem [register_stem $name]
    if {![dict exists $worst $stem] || $slack < [dict get $worst $stem]} {
      dict set worst $stem $slack
      dict set from $stem [get_full_name [get_property $end startpoint]]
    }
  }
  set lines {}
  foreach stem [dict keys $worst] {
    set leaf [lindex [split [regsub -all {\[\*\]} $stem {}] .] end]
    set mark [expr {$leaf in $marked ? "*" : " "}]
    lappend lines [format "%8.1f %s %-52s from %s" [dict get $worst $stem] $mark $stem [dict get $from $stem]]
  }
  return [lsort -real -index 0 $lines]
}

set cone_lines [list "Slack of the revision B cones, $label, parasitics: $parasitics" "" \
  "sequencer registers, worst slack at D (ps); * reads stop, next_start, pass_start, barrier or converging" \
  {*}[slack_by_register u_decoder_core.u_sequencer.* $pass_control] "" \
  "lane and network clock-gate enables: worst path, and worst path from the sequencer's enable register" $header]
foreach {gate enable} {u_decoder_core.u_lane_gate.u_icg lane_clock_enable u_decoder_core.u_network_gate.u_icg network_clock_enable} {
  set pin [get_pins $gate/ENA]
  lappend cone_lines [path_line [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]]
  set register [get_cells u_decoder_core.u_sequencer.${enable}*]
  lappend cone_lines [path_line [lindex [find_timing_paths -path_delay max -from $register -to $pin -group_path_count 1] 0]]
}
lappend cone_lines "" "APB registers, worst slack at D (ps)" {*}[slack_by_register u_apb_regs.* {}] "" "irq output" $header
lappend cone_lines [path_line [lindex [find_timing_paths -path_delay max -to [get_ports irq] -group_path_count 1] 0]]
write_lines $report_dir/timing_cones_$label.txt $cone_lines
