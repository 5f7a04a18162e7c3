# Libraries and settings shared by the layout stages

set design $::env(DESIGN)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count $::env(FLOW_THREADS)
source $flow_dir/lib.tcl

# slow corner only
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# cells, tap and site
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set row_height 0.270
set site_width 0.054

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Repair may size scan flops but adds no plain flop, latch or clock gate.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}

# scan chains 0 to 30 on clk, 31 on pclk
set chain_clocks [concat [lrepeat 31 clk] pclk]
set first_stage_pattern *first_stage*
