# fec3d functional mode (ps, fF)

# core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan_en and test_mode held low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Clock-path transition limit (the specification, section Clock trees):
# 80 ps, the highest characterised input-slew point of the cells' tables
# (5 to 320 ps) under sign-off's 60 ps typical-corner bar on register clock
# pins scaled to the slow corner (about 1.44 times, 86 ps).
set_max_transition 80 -clock_path [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The three SRAM types have a typical view only, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# data from the demapper
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 285 [get_ports {in_valid in_start in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_start in_data[*]}]

# data to the deframer
set_output_delay {*}$core_outside -max 355 [get_ports {out_valid out_start out_data[*] out_overrun out_passes[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_start out_data[*] out_overrun out_passes[*]}]

# APB4 and interrupt
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Both resets are asserted asynchronously and enter through synchronisers.
# Their paths to the first stages are bounded by one core period, with no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous. Every crossing lands on a synchroniser or on a
# handshake-held register, so it keeps a bound of one core period and no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan ports are held still in this mode. They keep a fifth of the period,
# as in shift mode, so the first and last flop of each chain are timed like
# any port register.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 142 [get_ports $core_chain_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chain_in]
set_output_delay {*}$core_outside -max 142 [get_ports $core_chain_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chain_out]
set_input_delay {*}$apb_outside -max 142 [get_ports {scan_in[31]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$apb_outside -max 142 [get_ports {scan_out[31]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[31]}]
