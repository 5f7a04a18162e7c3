Runs 1 and 2: first placements at full size
===========================================

Run 1 synthesised the whole design at 32 lanes, before the entry clock gates,
and placed it on the planned floorplan without timing repair. It gave
100,338 synthesised cells and a worst setup slack of -230.6 ps over 318
endpoints. The decoder core alone came to 86,830 cells at 32 lanes in the
core's own trial synthesis, and the four flip queues were half of it: each
of their 2,816 flops had a hold multiplexer in front of it.

Two changes followed. Each flip-queue entry, lane-buffer entry and
syndrome-bank register now loads through its own clock gate, so the hold
multiplexers are gone. LANES went to 16, because at 32 lanes the block would
place far above the 80,000 cells of the specification (16 lanes is the
setting nearest to it).

Run 2, at commit 02d9d17 with 16 lanes, synthesised to 77,903 cells
(26,830 flops, 876 clock gates) and placed 87,073 cells without taps at
60.1% utilisation. The outline that 56% starting utilisation gives is
352.512 x 220.320 um. Before any repair the worst setup slack is -126.6 ps
over 58 endpoints::

    u_decoder_core.u_network.g_queue[3].u_queue.flip_address[2]/D   -126.60
    out_data[29] (output)                                            -115.71
    u_cube_store.g_buffer[0].g_bank[3].u_bank.u_macro/wd_in[230]      -18.26
    u_decoder_core.u_network.g_kind[2].g_bank[0].u_arbiter.out_payload[0]/D  -16.77
    u_cube_store.u_z_former.hold[4][2][3]/D                           -11.27

The flip-queue head read (a 176-entry multiplexer) and the round-robin
arbiter's payload select are RTL paths and are being pipelined. The output
register of out_data[29] sits far from its pin on the east edge, which the
floorplan fixes by keeping port registers at their edges.

Not run: timing repair, clock tree, routing.
