# Setup at SS or hold at FF of a final layout, with the wire delays spread

source [file join [file dirname [info script]] setup.tcl]
source $::env(CHECK_HOOKS)
set mode $::env(MODE)
set sdc_file [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
time_inputs_one_at_a_time
read_spef $::env(CHECK_SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The kit has one set of wire R and C, so the slow and fast corners carry the
# same parasitics. The spread goes onto the wires' delay through the net
# derate, late at SS for setup and early at FF for hold, and multiplies the
# derate that the SDC already sets. Cell delays and checks keep theirs.
if {![dict exists {SS 1 FF 1} $corner]} {
  error "wire spread: corner $corner has no check here; give SS or FF"
}
set side [dict get {SS late FF early} $corner]
set path_delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set spread_percent $::env(WIRE_SPREAD)
if {![string is double -strict $spread_percent] || $spread_percent <= 0 || $spread_percent >= 100} {
  error "wire spread: WIRE_SPREAD must be a percentage above 0 and under 100, not '$spread_percent'"
}
set out_dir $::env(SPREAD_DIR)
file mkdir $out_dir
set label ${mode}_$corner

# Derates as the timer holds them, read back from its own SDC
proc derate_lines {path} {
  write_sdc $path
  set in [open $path]
  set lines {}
  foreach line [split [read $in] \n] {
    if {[string match "set_timing_derate *" $line]} {
      lappend lines $line
    }
  }
  close $in
  return $lines
}

# The design's net derate on this side. The spread multiplies it, so it must
# be one factor for every wire: a split by edge or path type, or a derate on
# some nets alone, would be replaced in part and is refused.
proc net_derate {lines side} {
  set found {}
  foreach line $lines {
    if {![regexp {^set_timing_derate((?: -[a-z_]+)*) ([0-9.]+)(.*)$} $line -> flags value objects]} {
      error "wire spread: cannot read '$line'"
    }
    set flags [split [string trim $flags]]
    if {"-$side" ni $flags} continue
    set kinds {}
    set splits {}
    foreach flag $flags {
      if {$flag in {-net_delay -cell_delay -cell_check}} {
        lappend kinds $flag
      } elseif {$flag in {-rise -fall -clock -data}} {
        lappend splits $flag
      }
    }
    if {[llength $kinds] && "-net_delay" ni $kinds} continue
    if {[string trim $objects] ne ""} {
      error "wire spread: a net derate on some objects alone: '$line'"
    }
    if {[llength $splits]} {
      error "wire spread: the net derate is split: '$line'"
    }
    lappend found $value
  }
  if {[llength $found] != 1} {
    error "wire spread: expected one $side net derate, found [llength $found]"
  }
  return [lindex $found 0]
}

# Each group's worst slack, failing endpoint count, worst endpoint and
# startpoint. Failing endpoints are added to the file at failing_path.
proc group_worst {path_delay state failing_path} {
  set rows {}
  set out [open $failing_path a]
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_delay $path_delay -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set failing [find_timing_paths -path_delay $path_delay -path_group [list $group] -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $failing {
      puts $out [format "%-12s %-12s %9.1f  %s" $state [string map {" " _} $group] [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
    }
    dict set rows $group [list [get_property $path slack] [llength $failing] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  close $out
  return $rows
}

proc write_worst_paths {path path_delay groups} {
  file delete $path
  foreach group $groups {
    set out [open $path a]
    puts $out "\n==== $group"
    close $out
    report_checks -path_delay $path_delay -path_group [list $group] -group_path_count 1 \
      -format full_clock_expanded -fields {slew cap} -digits 1 >> $path
  }
}

# as signed off
set before [derate_lines $out_dir/$label.base.sdc]
set base_factor [net_derate $before $side]
set failing_path $out_dir/$label.failing.txt
file delete $failing_path
set base [group_worst $path_delay "signed_off" $failing_path]
write_worst_paths $out_dir/$label.base_paths.txt $path_delay [dict keys $base]

# wires spread
set sign [dict get {late 1 early -1} $side]
set applied [expr {$base_factor * (1.0 + $sign * $spread_percent / 100.0)}]
set_timing_derate -net_delay -$side $applied
set after [derate_lines $out_dir/$label.spread.sdc]
set read_back [net_derate $after $side]
if {abs($read_back - $applied) > 1e-4} {
  error "wire spread: the timer holds a $side net derate of $read_back, not $applied"
}
set spread [group_worst $path_delay "spread" $failing_path]
write_worst_paths $out_dir/$label.spread_paths.txt $path_delay [dict keys $spread]

# summary
set lines [list "Wire spread by flow/wire_spread.tcl, $label, $check, database $::env(CHECK_DB), parasitics $::env(CHECK_SPEF)" \
  [format "%s net derate: %.4f in the SDC, %.4f applied (%.4f x %.4f), on clock and data wires" \
    $side $base_factor $applied $base_factor [expr {1.0 + $sign * $spread_percent / 100.0}]] \
  "cell delays and checks derated as in the SDC" "" "derates held by the timer, as signed off:" \
  {*}[lmap line $before {string cat "  " $line}] "derates held by the timer, wires spread:" \
  {*}[lmap line $after {string cat "  " $line}] "" \
  [format "%-12s %9s %9s %8s %9s %8s %8s  %s" group base spread change "per 1%" failing failing "worst endpoint, spread"] \
  [format "%-12s %9s %9s %8s %9s %8s %8s" "" "(ps)" "(ps)" "(ps)" "(ps)" base spread]]
if {[dict keys $base] ne [dict keys $spread]} {
  error "wire spread: path groups [dict keys $base] as signed off, [dict keys $spread] spread"
}
foreach group [dict keys $base] {
  lassign [dict get $base $group] base_slack base_failing
  lassign [dict get $spread $group] spread_slack spread_failing endpoint
  set change [expr {$spread_slack - $base_slack}]
  lappend lines [format "%-12s %9.1f %9.1f %8.1f %9.2f %8d %8d  %s" [string map {" " _} $group] \
    $base_slack $spread_slack $change [expr {$change / $spread_percent}] $base_failing $spread_failing $endpoint]
}
write_lines $out_dir/$label.summary.txt $lines
