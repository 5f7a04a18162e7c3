# Hand-off views of the final layout, one kind a session (VIEW)

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/spare_list.tcl
source $flow_dir/scan.tcl
source $::env(CHECK_HOOKS)
read_stage final $design
source $platform/setRC.tcl
set views_dir [stage_dir views]
set mode $::env(MODE)
set sdc_file [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set ::clock_tree_built 1

switch $::env(VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  }

  timing {
    # The timing model would count the drivers that the constraints put on
    # the inputs into every arc from those ports, and the block's clock
    # uncertainty into every check. It is written from a copy without them,
    # and the integrating design adds its own drivers and uncertainty.
    set source [open $sdc_file]
    set lines [split [read $source] \n]
    close $source
    set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_clock_uncertainty)\s}]
    if {[llength [lsearch -all -regexp $kept {^[^#]*(set_driving_cell|set_clock_uncertainty)}]]} {
      error "$sdc_file sets a driving cell or an uncertainty that the copy for the timing model keeps"
    }
    set model_sdc $views_dir/${design}_${mode}_no_drivers.sdc
    set copy [open $model_sdc w]
    puts $copy [join $kept \n]
    close $copy

    # Each input of a gate is timed alone, as sign-off's timer and an
    # integrating design's timer read the Liberty tables (flow/corner.tcl).
    time_inputs_one_at_a_time

    # Couplings go into the SPEF, and the timer sees the wires only once
    # the SPEF is read back.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -exact
    write_spef $views_dir/${design}_$corner.spef
    read_spef $views_dir/${design}_$corner.spef
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
  }

  spares {
    write_lines $views_dir/${design}_spares.txt [spare_cell_list]
  }

  scan {
    write_lines $views_dir/${design}_scan_chains.txt [scan_chain_definitions $chain_clocks]
  }

  constraints {
    # port budgets count from the mean arrival of the tree as built
    extract_parasitics {*}$timing_extract_args
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/${design}_$mode.sdc
  }
}
