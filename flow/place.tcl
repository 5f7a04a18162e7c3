# Placement: port buffers and registers, global placement, spare cells, scan
# stitching by location, design and timing repair, detailed placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
read_stage pdn pdn
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

set report_dir [stage_dir place]

# A buffer at each port that switches; scan ports get theirs once stitched.
set scan_ports [port_names {scan_in[*] scan_out[*]}]
buffer_remaining_ports $port_buffer [concat $clock_ports $scan_ports]
keep_port_buffers $scan_ports

# Port registers beside their pins: inputs west, outputs east, APB north
set lines [place_port_registers [concat $input_port_patterns $output_port_patterns $apb_port_patterns] 4]
write_lines $report_dir/port_registers.txt $lines

# The copy engine's write registers drive the write enables, masks and
# addresses of the x and y syndrome banks in the decode field, 250 um east
# of the rest of the engine. Left to the placer they sat halfway, and a
# bank's mask path, with the hold buffers that its pins need, was the
# design's worst setup path. Fixed at the centre of the pins they drive,
# they take the distance on their own inputs, which have a whole cycle.
set lines [place_registers_at_macro_loads {u_input_stage.u_copy.write_valid* u_input_stage.u_copy.write_address*} 4]
write_lines $report_dir/macro_side_registers.txt $lines

global_placement -timing_driven -density 0.55

# Spare clusters go in beside the logic that the planned ECOs touch, before
# the stitching, so that their flops join the chains.
set die [[block] getDieArea]
set lines [insert_spare_cells [microns [$die dx]] [microns [$die dy]]]
write_lines $report_dir/spares.txt $lines

stitch_scan_chains $chain_clocks $first_stage_pattern $report_dir/chains.txt
buffer_remaining_ports $port_buffer $clock_ports [port_names {scan_out[*]}]
keep_port_buffers {}
sweep_dead_cells
set lines [place_port_buffers_at_pins [port_names {scan_in[*] scan_out[*]}]]
write_lines $report_dir/scan_port_buffers.txt $lines

# scan_en tree behind its port buffer
set lines [build_buffer_tree [port_buffer_net scan_en] scan_enable_buffer \
  $scan_enable_leaf_buffer $scan_enable_branch_buffer $scan_enable_leaf_fanout $scan_enable_branch_fanout \
  $scan_enable_top_branches]
write_lines $report_dir/scan_enable_tree.txt $lines

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on estimated wires; the clock stage repairs hold.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place placed
