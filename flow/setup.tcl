# Libraries and settings shared by the layout stages

set design $::env(DESIGN)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count $::env(FLOW_THREADS)
source $flow_dir/lib.tcl
source $::env(LAYOUT_HOOKS)

# One corner a session, the slow one unless CORNER names another. The SRAMs
# have one view for all three.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner_libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
  read_liberty [liberty_for_flow $lib]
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

# ports: clocks, buffers and the ports whose registers stand beside their pins
set clock_ports {clk pclk}
set port_buffer BUFx2_ASAP7_75t_R
set input_port_patterns {in_valid in_start in_data[*]}
set output_port_patterns {out_valid out_start out_data[*] out_overrun out_passes[*]}
set apb_port_patterns {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*] prdata[*] pready pslverr irq}

# repair aims this far past the constraints on estimated wires (ps)
set setup_margin 10
set hold_margin 10

# Clock trees: strong LVT buffers, skew bounded for the port registers (ps)
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_sink_slew 60
# Leaves aim at this slew on estimated wires at the slow corner. Routed, the
# leaves' slew at the typical corner came out 1.4 times the aim.
set clock_leaf_slew 30
# On extracted wires the slow corner's slew is about 1.5 times the typical
# corner's, which may reach 60 ps.
set clock_routed_max_slew 80

# global routing capacity kept back on each signal layer
set routing_adjustment 0.25

# fill and the cells that the netlist leaves out
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
# worst setup slack on global routes from which detailed routing starts (ps)
set route_setup_limit -35


# Useful skew: registers with setup slack under this on estimated wires
# after repair (ps) get a clock buffer of their own, if the paths they start
# keep out_margin and their inputs' hold at the slow corner hold_margin.
set useful_skew_slack 20
set useful_skew_out_margin 60
set useful_skew_hold_margin 40
set useful_skew_buffer BUFx2_ASAP7_75t_L
set useful_skew_count 40

# SRAM clock pins get a buffer of their own after the tree is built. A BUFx8
# on a register file's two clock pins reached 88.8 ps of slew at the slow
# corner, over the SDC's 80 ps clock-path limit.
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# scan_en tree: pins a leaf buffer drives, buffers a branch drives, and the
# count of branches from which each buffer drives two
set scan_enable_leaf_buffer BUFx4f_ASAP7_75t_R
set scan_enable_branch_buffer BUFx12f_ASAP7_75t_R
set scan_enable_leaf_fanout 32
set scan_enable_branch_fanout 4
set scan_enable_top_branches 16

# hold aimed for on the routed database at each corner (ps)
set eco_hold_margin 5

# Repair on routes holds signal slew this far under the libraries' 320 ps
# limit, for what later rounds of repair and routing add (ps).
set signal_max_slew 280
# At the fast corner the same nets slew about 2.3 times faster (a BUFx2 on a
# register file's eight mask pins: 333 ps at SS, 144 ps at FF). Hold repair
# at FF keeps to this limit, so that it downsizes no driver past the slow
# corner's limit (ps).
set signal_max_slew_fast 120
