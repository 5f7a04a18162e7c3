Timing ahead of the ECOs: correlation, path groups and the clock-path limit
===========================================================================

This record covers two layouts. The study of the gap between the flow and
sign-off, the groups and the clock-path limit read the layout of run 5
(commit 2ecc2cf, whole sign-off run 3). What the project took from it, and
the same reports on the layout of run 6 (commit 79da2d8, with the spare
cells), are under `Adopted, and run 6`_ at the end.

Revision A signed off with +10.6 ps of setup slack at SS, while the flow's
own final check of the same layout read +1.6 ps. Before the two ECOs go in,
we timed that layout again to find where the 9 ps come from, listed the
worst setup paths by kind, measured the slack of the logic that the ECOs
change, and derived a slew limit for the clock paths.

Everything below reads the layout of commit 2ecc2cf (``build/fec3d/final``,
copied before the rebuild for the spare cells) and the parasitics of
sign-off whole run 3 (``parasitics/SS.spef``). Each run was a single thread
on one core; the commands are listed under Runs. Paths that touch an SRAM
rest on its typical-only view, so their figures are estimates.

Flow against sign-off
---------------------

We changed one thing at a time: the timer, the parasitics, the via
resistance and the extraction options. The SDC, the Liberty files and the
database stayed the same in every run.

.. list-table:: Setup slack at SS, worst endpoint ``g_store[2].g_bank[1].u_array/wdata_in[42]``
   :header-rows: 1

   * - run
     - timer
     - parasitics
     - setup (ps)
   * - flow check (``make check-reports``)
     - router
     - router's extraction
     - +1.6
   * - A
     - router
     - router's extraction, as ``flow/corner.tcl`` runs it
     - +1.57
   * - D
     - router
     - router's extraction, via resistance set as sign-off sets it
     - +1.57
   * - X1, X2
     - router
     - router's extraction with ``-cc_model 10 -context_depth 5``, or ``-coupling_threshold 0.1``
     - +1.57
   * - E
     - router
     - router's extraction written to SPEF and read back
     - +1.57
   * - G
     - sign-off's (OpenROAD)
     - router's extraction (the SPEF of E)
     - +1.62
   * - B
     - router
     - sign-off's ``SS.spef``
     - +10.51
   * - F
     - sign-off's (OpenROAD)
     - sign-off's ``SS.spef``
     - +10.56
   * - sign-off whole run 3
     -
     -
     - +10.56

Swapping the parasitics alone moves either timer by 8.9 ps, and with the
same parasitics the two timers agree within 0.05 ps at the worst endpoint.
The derates (5% OCV, 10% on the SRAMs), the SRAM views, the 21 ps
uncertainty, CRPR and the propagated clocks with port budgets from the mean
arrival come from the same SDC and Liberty files in both, and they add
nothing at this endpoint. The whole difference is the extraction.

On the worst path the 8.9 ps split as follows (runs A and B, same timer):

.. list-table::
   :header-rows: 1

   * - part of the path
     - router's extraction (ps)
     - sign-off's SPEF (ps)
     - effect on slack (ps)
   * - clock at ``modify_coordinate[5]/CLK`` (launch)
     - 420.6
     - 432.3
     - -11.7
   * - clock to QN
     - 132.5
     - 130.2
     - +2.3
   * - 12 data stages to ``wdata_in[42]``
     - 528.5
     - 522.7
     - +5.8
   * - clock at ``wclk`` (capture)
     - 395.2
     - 406.7
     - +11.5
   * - clock reconvergence pessimism
     - 49.9
     - 51.0
     - +1.1
   * - slack
     - 1.6
     - 10.5
     - +8.9

Sign-off's extraction reads 6.7% less capacitance over the 112,409 nets
(259.3 pF against 278.0 pF) and 1.5% more resistance. Each data stage is
0.3 to 0.9 ps faster with it, and the register's clock to QN 2.3 ps faster,
which is 8.1 ps over the path. The top of the clock tree is the other way
round: the ``clk`` port net, ``clkbuf_0_clk``, ``clkbuf_leaf_0_clk`` and
``clkbuf_2_2__f_clk`` are 11.6 ps slower at sign-off (``clknet_0_clk``
carries 17.8 fF there against 15.5 fF), but launch and capture share them,
so only 1.1 ps of it shows, through CRPR.

Over the 41 endpoints under 40 ps at sign-off, sign-off reads a mean of
11.6 ps more slack than the flow check (median 9.8, from 5.9 to 25.0). With
sign-off's SPEF in the router's timer the gap is a mean of 2.1 ps (median
0.6, from 0.0 to 8.8), and the flow stays on the pessimistic side; the
largest residue is on ``g_store[0].g_bank[0]`` ``raddr_in``. Output ports
differ by the clock latency mode: an output delay taken from a
``-reference_pin`` is clocked at that pin's late arrival with no CRPR by
sign-off's timer (``out_data[93]``: +130.8 ps), and at its early arrival
with CRPR by the router's timer (+79.2 ps). Input ports agree (``in_data[11]``:
+77.3 and +76.8 ps).

Fix
~~~

The router's ``extract_parasitics`` takes no option that moves its figure
(runs D, X1, X2), so the final checks should read parasitics extracted as
sign-off extracts them. A new ``flow/extract.tcl``, run by OpenROAD on the
final DEF with the platform's via resistances and the kit's rules file,
writes ``final/fec3d.spef``, and ``flow/corner.tcl`` reads it with
``read_spef`` in place of ``extract_parasitics``. On this layout the script
took 2 min 16 s and 0.9 GB, and the SPEF it wrote is sign-off's
``SS.spef`` byte for byte below the date line. ``flow/corner.tcl`` then
reads:

.. list-table::
   :header-rows: 1

   * - session
     - figure
     - flow check now
     - with ``flow/extract.tcl``
     - sign-off whole run 3
   * - func_SS
     - setup / hold (ps)
     - +1.6 / +26.5
     - +10.5 / +26.3
     - +10.6 / +26.3
   * - func_TT
     - setup / hold (ps)
     - +95.5 / +19.1
     - +103.2 / +19.0
     - +103.1 / +19.0
   * - func_FF
     - setup / hold (ps)
     - +120.4 / +12.5
     - +127.5 / +12.1
     - +127.5 / +12.1

The repair stages (``flow/hold.tcl``, ``flow/eco_timing.tcl``) extract
inside the router's repair loop and still see setup about 9 ps short of
sign-off; a setup margin there should be set with that in mind. So does the
summary of ``flow/final.tcl``, which runs before the new extraction. The
hand-off SPEF of ``flow/views.tcl`` also comes from the router's extraction
and carries about 7% more capacitance than the SPEF that sign-off timed.

Worst setup paths by group
--------------------------

``flow/timing_groups.tcl`` lists the worst paths of each group at one
corner, with the slack of the cones that the ECOs change. It reads the
SPEF that ``TIMING_SPEF`` names (the final SPEF of ``flow/extract.tcl``, or
sign-off's), and the router's own extraction where none is named. The figures here are from the router's timer on sign-off's SPEF
(run ``groups``). The counts come from sign-off's own endpoint list
(``timing/func/SS/sta.tsv`` of whole run 3).

.. list-table:: Setup endpoints at SS by group, sign-off whole run 3
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
     - 20th (ps)
     - under 30 ps
     - under 50 ps
   * - register to macro
     - 3,302
     - 10.6
     - 32.4
     - 18
     - 45
   * - register to register
     - 56,776
     - 24.0
     - 50.3
     - 3
     - 18
   * - read-modify-write, macro to its own write port
     - 798
     - 58.6
     - 85.1
     - 0
     - 0
   * - clock-gate enables
     - 876
     - 72.1
     - 98.3
     - 0
     - 0
   * - input ports
     - 210
     - 77.3
     - 92.3
     - 0
     - 0
   * - macro to register
     - 3,123
     - 112.2
     - 183.0
     - 0
     - 0
   * - output ports
     - 202
     - 130.8
     - 145.4
     - 0
     - 0

The register-to-macro group holds every path under 20 ps. It has two
kinds: the syndrome read-modify-write's register side in
``g_store[2].g_bank[1]`` (``modify_coordinate`` through the 6-to-64 column
decoder and the forwarding mux to ``wdata_in``) and the sequencer's
``update_axis[0]`` to the read port of ``g_store[0].g_bank[0]``. The loops
from a macro's read data to its own write port have 58 ps or more.

In the excerpt, data is the delay from the startpoint's output (for a
macro, after its access time), n the cells on the path, length the
Manhattan length through the path's pins (um), hold the count and delay of
the hold buffers on it, and the slowest stage its cell and delay (ps).

Macro to register
~~~~~~~~~~~~~~~~~

::

    slack   data  n length    hold  slowest stage        startpoint -> endpoint
    112.9  203.6  2  234.6       -  INVx2_L 75.9         u_cube_store.g_buffer[0].g_bank[3].u_bank.{u_macro/rd_out[228] -> read_data[228]/D}
    115.3  233.8  0  217.1       -                       u_cube_store.g_buffer[1].g_bank[3].u_bank.{u_macro/rd_out[121] -> read_data[121]/D}
    123.2  190.5  2  187.5       -  INVx2_R 100.8        u_input_stage.u_x_store.{u_macro/rd_out[83] -> read_data[83]/D}
    123.9  211.3  0  180.9       -                       u_cube_store.g_buffer[0].g_bank[3].u_bank.{u_macro/rd_out[150] -> read_data[150]/D}
    137.4  209.1  0  191.7       -                       u_cube_store.g_buffer[1].g_bank[2].u_bank.{u_macro/rd_out[94] -> read_data[94]/D}
    159.3  197.7  0  192.7       -                       u_cube_store.g_buffer[1].g_bank[2].u_bank.{u_macro/rd_out[142] -> read_data[142]/D}
    160.0  176.3  0  198.7       -                       u_cube_store.g_buffer[0].g_bank[3].u_bank.{u_macro/rd_out[180] -> read_data[180]/D}
    165.6  157.8  2  249.1       -  INVx2_L 60.2         u_input_stage.u_x_store.{u_macro/rd_out[22] -> read_data[22]/D}
    167.2  160.0  2  262.5       -  INVx2_L 73.4         u_input_stage.u_y_store.{u_macro/rd_out[48] -> read_data[48]/D}
    170.1  178.8  0  212.4       -                       u_cube_store.g_buffer[1].g_bank[3].u_bank.{u_macro/rd_out[106] -> read_data[106]/D}
    173.1  166.0  2  254.3       -  INVx2_SL 69.0        u_input_stage.u_y_store.{u_macro/rd_out[109] -> read_data[109]/D}
    173.3  156.3  2  265.3       -  INVx2_SL 64.1        u_input_stage.u_y_store.{u_macro/rd_out[30] -> read_data[30]/D}
    173.8  174.1  0  199.7       -                       u_input_stage.u_x_store.{u_macro/rd_out[12] -> read_data[12]/D}
    176.2  137.8  1  187.1       -  BUFx3_R 60.5         u_input_stage.u_x_store.{u_macro/rd_out[78] -> read_data[78]/D}
    176.6  164.8  0  151.6       -                       u_cube_store.g_buffer[0].g_bank[2].u_bank.{u_macro/rd_out[194] -> read_data[194]/D}
    176.8  179.9  0  158.1       -                       u_cube_store.g_buffer[1].g_bank[2].u_bank.{u_macro/rd_out[220] -> read_data[220]/D}
    180.8  159.6  0  173.8       -                       u_cube_store.g_buffer[0].g_bank[3].u_bank.{u_macro/rd_out[248] -> read_data[248]/D}
    181.1  164.5  0  176.4       -                       u_cube_store.g_buffer[1].g_bank[2].u_bank.{u_macro/rd_out[120] -> read_data[120]/D}
    182.4  150.4  2  267.7       -  INVx2_SL 59.7        u_input_stage.u_y_store.{u_macro/rd_out[40] -> read_data[40]/D}
    183.0  164.3  0  181.4       -                       u_cube_store.g_buffer[1].g_bank[2].u_bank.{u_macro/rd_out[188] -> read_data[188]/D}

Register to macro
~~~~~~~~~~~~~~~~~

::

    slack   data  n length    hold  slowest stage        startpoint -> endpoint
     10.5  522.7 12   58.8  2/89.3  AO32x2_R 78.7        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[5]/QN -> u_array/wdata_in[42]}
     15.9  517.3 13   56.7  2/85.8  AO332x1_L 66.4       u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[5]/QN -> u_array/wdata_in[29]}
     18.4  526.2 13  146.0 7/280.7  OAI21x1_R 54.0       u_decoder_core.u_sequencer.update_axis[0]/QN -> u_decoder_core.g_store[0].u_store.g_bank[0].u_bank.u_array/ren_in
     19.1  525.4 11  158.0 5/226.5  AO32x1_R 78.9        u_decoder_core.u_sequencer.update_axis[0]/QN -> u_decoder_core.g_store[0].u_store.g_bank[0].u_bank.u_array/raddr_in[0]
     19.6  510.4 12   52.9  2/89.0  AO32x2_R 82.5        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[3]/QN -> u_array/wdata_in[53]}
     21.0  523.5 11  152.7 5/226.2  AO32x1_R 77.1        u_decoder_core.u_sequencer.update_axis[0]/QN -> u_decoder_core.g_store[0].u_store.g_bank[0].u_bank.u_array/raddr_in[5]
     21.1  512.1 12   56.0  2/87.4  AO32x2_R 76.8        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[5]/QN -> u_array/wdata_in[57]}
     21.1  512.1 12   58.6  2/86.7  AO32x2_L 60.9        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[5]/QN -> u_array/wdata_in[26]}
     21.3  511.9 13   59.3  2/78.1  AO332x1_L 66.4       u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[5]/QN -> u_array/wdata_in[37]}
     22.7  510.5 12   59.9  2/87.1  AO32x2_L 61.8        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[5]/QN -> u_array/wdata_in[49]}
     23.2  510.0 13   60.1  2/89.6  AO32x1_L 58.4        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[5]/QN -> u_array/wdata_in[1]}
     23.2  509.9 13   55.8  2/86.8  AO332x1_L 66.4       u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[5]/QN -> u_array/wdata_in[21]}
     23.7  509.5 13   62.1  2/84.5  AO332x1_L 66.4       u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[5]/QN -> u_array/wdata_in[5]}
     23.9  506.1 12   56.9  2/91.6  AO33x2_R 75.5        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[3]/QN -> u_array/wdata_in[10]}
     26.3  502.5 14   58.2 3/109.9  AO21x1_R 45.6        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[3]/QN -> u_array/wdata_in[20]}
     26.6  517.9 11  153.8 5/224.2  AO32x1_R 73.8        u_decoder_core.u_sequencer.update_axis[0]/QN -> u_decoder_core.g_store[0].u_store.g_bank[0].u_bank.u_array/raddr_in[2]
     27.2  505.9 12   56.9  2/87.5  AO32x1_L 56.6        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[5]/QN -> u_array/wdata_in[25]}
     27.3  502.7 12   58.9  2/87.8  AO33x2_R 67.6        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[3]/QN -> u_array/wdata_in[11]}
     27.7  516.8 11  152.7 5/223.5  AO32x1_R 73.1        u_decoder_core.u_sequencer.update_axis[0]/QN -> u_decoder_core.g_store[0].u_store.g_bank[0].u_bank.u_array/raddr_in[4]
     29.2  499.5 12   57.2  2/91.0  AO32x2_R 83.9        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{modify_coordinate[3]/QN -> u_array/wdata_in[27]}

Read-modify-write, macro to macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    slack   data  n length    hold  slowest stage        startpoint -> endpoint
     58.2  339.7  2  231.5       -  AO32x2_L 90.2        u_cube_store.g_buffer[1].g_bank[2].u_bank.{u_macro/rd_out[94] -> u_macro/wd_in[94]}
     64.3  333.6  5  109.4 3/126.6  AO32x2_R 81.4        u_cube_store.g_buffer[0].g_bank[2].u_bank.{u_macro/rd_out[187] -> u_macro/wd_in[187]}
     64.9  333.1  2  210.2       -  AO32x2_L 86.5        u_cube_store.g_buffer[1].g_bank[2].u_bank.{u_macro/rd_out[142] -> u_macro/wd_in[142]}
     67.5  330.4  3  192.8       -  XNOR2x2_R 59.0       u_cube_store.g_buffer[0].g_bank[2].u_bank.{u_macro/rd_out[194] -> u_macro/wd_in[194]}
     68.1  329.9  4  196.3  1/81.9  BUFx2_R 81.9         u_cube_store.g_buffer[0].g_bank[1].u_bank.{u_macro/rd_out[113] -> u_macro/wd_in[113]}
     70.5  327.5  4  231.2       -  BUFx2_R 100.4        u_cube_store.g_buffer[0].g_bank[1].u_bank.{u_macro/rd_out[212] -> u_macro/wd_in[212]}
     71.1  326.9  3  167.7  1/69.0  AO32x2_R 95.8        u_cube_store.g_buffer[1].g_bank[1].u_bank.{u_macro/rd_out[251] -> u_macro/wd_in[251]}
     73.2  325.1  5   89.6  2/89.0  AO32x2_R 82.5        u_decoder_core.g_store[2].u_store.g_bank[1].u_bank.{u_array/rdata_out[53] -> u_array/wdata_in[53]}
     74.1  323.9  3  179.8  1/75.4  AO32x2_R 96.3        u_cube_store.g_buffer[1].g_bank[1].u_bank.{u_macro/rd_out[136] -> u_macro/wd_in[136]}
     75.5  322.7  2  163.1       -  AO32x2_R 103.0       u_cube_store.g_buffer[1].g_bank[3].u_bank.{u_macro/rd_out[121] -> u_macro/wd_in[121]}
     75.7  322.2  3  216.4       -  XNOR2x2_R 58.5       u_cube_store.g_buffer[0].g_bank[2].u_bank.{u_macro/rd_out[242] -> u_macro/wd_in[242]}
     76.9  321.0  3  211.8  1/75.6  AO32x2_L 83.6        u_cube_store.g_buffer[1].g_bank[1].u_bank.{u_macro/rd_out[232] -> u_macro/wd_in[232]}
     77.6  320.4  4  206.3  1/77.3  BUFx2_R 77.7         u_cube_store.g_buffer[0].g_bank[1].u_bank.{u_macro/rd_out[192] -> u_macro/wd_in[192]}
     78.1  319.8  3  196.8       -  BUFx2_L 84.2         u_cube_store.g_buffer[0].g_bank[2].u_bank.{u_macro/rd_out[198] -> u_macro/wd_in[198]}
     78.2  319.7  3  213.8  1/75.9  AO32x2_L 80.0        u_cube_store.g_buffer[1].g_bank[1].u_bank.{u_macro/rd_out[216] -> u_macro/wd_in[216]}
     79.2  318.7  4  203.0  1/78.0  BUFx2_R 80.0         u_cube_store.g_buffer[0].g_bank[1].u_bank.{u_macro/rd_out[162] -> u_macro/wd_in[162]}
     79.9  318.1  4  203.8  1/76.5  BUFx2_R 77.2         u_cube_store.g_buffer[0].g_bank[1].u_bank.{u_macro/rd_out[161] -> u_macro/wd_in[161]}
     80.0  318.0  3  131.2  1/68.7  AO32x2_R 92.8        u_cube_store.g_buffer[1].g_bank[2].u_bank.{u_macro/rd_out[234] -> u_macro/wd_in[234]}
     80.9  317.0  3  134.0  1/66.2  AO32x2_R 88.2        u_cube_store.g_buffer[1].g_bank[2].u_bank.{u_macro/rd_out[202] -> u_macro/wd_in[202]}
     83.2  314.8  4  229.9       -  BUFx3_R 83.6         u_cube_store.g_buffer[0].g_bank[2].u_bank.{u_macro/rd_out[228] -> u_macro/wd_in[228]}

Input ports
~~~~~~~~~~~

::

    slack   data  n length    hold  slowest stage        startpoint -> endpoint
     76.8  238.1  7   24.3 6/205.0  BUFx4_R 40.9         in_data[11] -> u_input_stage.port_data[11]/D
     77.9  239.8  7   29.3 6/207.1  BUFx4_R 41.5         in_data[33] -> u_input_stage.port_data[33]/D
     78.6  240.5  7   29.8 6/209.2  BUFx4_R 41.4         in_data[126] -> u_input_stage.port_data[126]/D
     81.6  240.0  7   30.1 6/208.1  BUFx4_R 41.8         in_data[123] -> u_input_stage.port_data[123]/D
     81.7  235.5  7   25.0 6/205.0  BUFx4_R 41.6         in_data[71] -> u_input_stage.port_data[71]/D
     85.5  236.1  7   25.9 6/204.5  BUFx4_R 41.9         in_data[57] -> u_input_stage.port_data[57]/D
     86.0  234.0  6   27.1 5/202.8  BUFx4_R 43.0         in_data[80] -> u_input_stage.port_data[80]/D
     86.2  232.7  6   27.9 5/200.7  BUFx4_R 42.1         in_data[121] -> u_input_stage.port_data[121]/D
     86.4  232.2  6   27.3 5/199.7  BUFx4_R 41.7         in_data[93] -> u_input_stage.port_data[93]/D
     87.2  229.6  6   23.2 5/198.2  BUFx4_R 41.6         in_data[42] -> u_input_stage.port_data[42]/D
     87.3  231.3  6   26.4 5/200.3  BUFx4_R 42.0         in_data[124] -> u_input_stage.port_data[124]/D
     87.9  230.1  7   17.5 6/198.7  BUFx4_R 40.8         in_data[28] -> u_input_stage.port_data[28]/D
     88.8  233.2  7   22.9 6/202.3  BUFx4_R 41.5         in_data[59] -> u_input_stage.port_data[59]/D
     88.8  228.6  7   18.6 6/198.6  BUFx4_R 41.0         in_data[39] -> u_input_stage.port_data[39]/D
     89.8  225.4  6   30.1 5/192.2  BUFx4_R 42.3         in_data[6] -> u_input_stage.port_data[6]/D
     90.1  228.4  6   32.6 5/194.2  BUFx4_R 42.1         in_data[20] -> u_input_stage.port_data[20]/D
     90.9  222.4  6   25.7 5/189.6  BUFx4_R 41.0         in_data[63] -> u_input_stage.port_data[63]/D
     91.2  226.8  6   31.9 5/193.3  BUFx4_R 41.5         in_data[38] -> u_input_stage.port_data[38]/D
     91.8  224.9  6   16.9 5/194.3  BUFx4_R 40.8         in_data[2] -> u_input_stage.port_data[2]/D
     91.8  224.4  6   27.1 5/191.9  BUFx4_R 42.2         in_data[107] -> u_input_stage.port_data[107]/D

Output ports
~~~~~~~~~~~~

::

    slack   data  n length    hold  slowest stage        startpoint -> endpoint
     79.2  129.7  5    8.3  3/87.1  BUFx2_R 33.6         u_output_stage.out_data[93]/QN -> out_data[93]
     79.3  129.8  5    7.9  3/87.0  BUFx2_R 33.7         u_output_stage.out_data[124]/QN -> out_data[124]
     79.9  128.2  5    7.3  3/85.8  BUFx2_R 33.6         u_output_stage.out_data[27]/QN -> out_data[27]
     81.1  128.3  5    7.1  3/86.0  BUFx2_R 33.6         u_output_stage.out_data[126]/QN -> out_data[126]
     82.4  127.3  4    9.0  1/49.4  BUFx2_R 49.4         u_output_stage.out_valid/QN -> out_valid
     82.9  131.1  5    9.9  3/86.7  BUFx2_R 34.3         u_output_stage.out_data[34]/QN -> out_data[34]
     84.3  127.5  5    5.6  3/85.3  BUFx2_R 33.4         u_output_stage.out_data[114]/QN -> out_data[114]
     84.4  127.7  5    5.1  3/85.4  BUFx2_R 33.4         u_output_stage.out_data[38]/QN -> out_data[38]
     86.1  130.3  5    8.4  3/86.7  BUFx2_R 33.8         u_output_stage.out_data[78]/QN -> out_data[78]
     86.7  124.6  4   17.5  2/74.2  BUFx4_R 43.4         u_output_stage.out_data[0]/QN -> out_data[0]
     87.4  128.0  5    6.0  3/85.6  BUFx2_R 33.5         u_output_stage.out_data[74]/QN -> out_data[74]
     87.4  128.2  5    6.8  3/85.7  BUFx2_R 33.6         u_output_stage.out_data[106]/QN -> out_data[106]
     89.2  122.5  4   25.8  2/78.4  BUFx4_R 39.3         u_output_stage.out_start/QN -> out_start
     90.0  124.1  4    4.6  2/80.4  BUFx4_R 40.5         u_output_stage.out_data[12]/QN -> out_data[12]
     91.4  116.8  4   12.1  2/70.8  BUFx4_R 39.9         u_output_stage.out_data[28]/QN -> out_data[28]
     91.7  118.9  4   13.1  2/70.9  BUFx4_R 39.9         u_output_stage.out_data[64]/QN -> out_data[64]
     92.5  118.7  4   11.8  2/71.1  BUFx4_R 40.4         u_output_stage.out_data[101]/QN -> out_data[101]
     92.9  114.5  4    8.7  2/69.9  BUFx4_R 39.7         u_output_stage.out_data[50]/QN -> out_data[50]
     93.2  115.7  4   10.9  2/69.9  BUFx4_R 39.5         u_output_stage.out_data[90]/QN -> out_data[90]
     93.7  115.8  4   10.1  2/70.7  BUFx4_R 40.0         u_output_stage.out_data[91]/QN -> out_data[91]

Register to register
~~~~~~~~~~~~~~~~~~~~

::

    slack   data  n length    hold  slowest stage        startpoint -> endpoint
     20.2  535.6 19   18.8  1/30.5  OA332x1_SL 44.7      u_decoder_core.u_network.g_queue[1].u_queue.occupancy[6]/QN -> u_decoder_core.u_sequencer.occupancy_seen[2]/D
     21.9  493.6 13   26.7       -  FAx1_R 71.5          u_input_stage.port_data[58]/QN -> u_input_stage.x_collect[14][6]/D
     26.1  527.1 19   17.0  1/30.0  OA332x1_SL 44.7      u_decoder_core.u_network.g_queue[1].u_queue.occupancy[6]/QN -> u_decoder_core.u_sequencer.occupancy_seen[0]/D
     32.8  544.8 16   23.0       -  AO332x1_L 53.1       u_decoder_core.u_sequencer.{pushed_pass[2]/QN -> early_need[14]/D}
     33.0  543.8 16   23.1       -  AO332x1_L 53.1       u_decoder_core.u_sequencer.{pushed_pass[2]/QN -> early_need[15]/D}
     33.0  543.8 16   23.3       -  AO332x1_L 53.1       u_decoder_core.u_sequencer.{pushed_pass[2]/QN -> early_need[16]/D}
     33.0  543.8 16   23.6       -  AO332x1_L 53.1       u_decoder_core.u_sequencer.{pushed_pass[2]/QN -> early_need[17]/D}
     36.5  530.9 17   19.3       -  AND4x2_SL 49.6       u_decoder_core.u_network.{held_request[160]/QN -> g_kind[2].g_bank[2].u_arbiter.above_last[15]/D}
     40.3  538.1 18   22.2       -  FAx1_L 52.3          u_decoder_core.u_sequencer.{pushed_pass[2]/QN -> early_need[12]/D}
     40.5  468.4 13   37.0       -  OA331x2_SL 62.0      u_decoder_core.g_lane[8].u_lane.input_syndrome[1]/QN -> u_decoder_core.u_network.g_buffer[8].u_buffer.u_head.data_out[17]/D
     42.5  448.1 10   98.3       -  AO32x1_L 73.5        u_decoder_core.u_network.{held_request[32]/QN -> g_kind[0].g_bank[2].u_arbiter.out_payload[11]/D}
     45.6  453.9 11   75.4       -  AO32x2_SL 55.2       u_decoder_core.g_lane[10].u_lane.input_syndrome[1]/QN -> u_decoder_core.u_network.g_buffer[10].u_buffer.u_head.data_out[17]/D
     45.7  457.5 12   78.0       -  OR5x1_L 76.6         u_decoder_core.u_network.{held_request[168]/QN -> g_kind[2].g_bank[2].u_arbiter.out_payload[7]/D}
     46.9  457.2 11   71.5       -  AO32x2_SL 60.4       u_decoder_core.g_lane[10].u_lane.input_syndrome[1]/QN -> u_decoder_core.u_network.g_buffer[10].u_buffer.u_head.data_out[16]/D
     47.2  469.3 12   45.9       -  AO32x2_SL 61.8       u_decoder_core.g_lane[14].u_lane.input_syndrome[1]/QN -> u_decoder_core.u_network.g_buffer[14].u_buffer.u_head.data_out[17]/D
     47.3  517.6 16   29.6       -  AND5x1_L 60.4        u_decoder_core.u_network.{held_request[144]/QN -> g_kind[2].g_bank[1].u_arbiter.above_last[14]/D}
     47.4  508.5 17   31.8       -  AO32x1_R 56.9        u_decoder_core.u_network.{held_request[128]/QN -> g_kind[2].g_bank[0].u_arbiter.above_last[13]/D}
     47.9  470.4 12   46.2       -  AO32x2_SL 61.8       u_decoder_core.g_lane[14].u_lane.input_syndrome[1]/QN -> u_decoder_core.u_network.g_buffer[14].u_buffer.u_head.data_out[16]/D
     48.0  490.6 10   50.0       -  AO331x1_R 64.9       u_decoder_core.g_lane[11].u_lane.input_syndrome[1]/QN -> u_decoder_core.u_network.g_buffer[11].u_buffer.u_head.data_out[17]/D
     48.2  525.8 16   19.2       -  AO32x1_R 55.6        u_decoder_core.u_network.{held_request[160]/QN -> g_kind[2].g_bank[2].u_arbiter.above_last[14]/D}

Clock-gate enables
~~~~~~~~~~~~~~~~~~

::

    slack   data  n length    hold  slowest stage        startpoint -> endpoint
     72.2  206.8  4  154.2       -  OR2x2_L 50.7         u_decoder_core.g_lane[6].u_lane.input_syndrome[6]/QN -> u_decoder_core.u_network.g_buffer[6].u_buffer.u_head.u_gate.u_icg/ENA
     79.6  262.3  6  243.4       -  AND4x2_SL 69.7       u_core_reset.hold_pipe[1]/QN -> u_cube_store.u_z_former.u_data_gate.u_icg/ENA
     81.1  358.6  6  178.6       -  AND2x2_R 75.0        u_decoder_core.u_sequencer.flush/QN -> u_decoder_core.u_network.g_queue[2].u_queue.g_slot[115].u_entry.u_gate.u_icg/ENA
     81.4  313.6  6  131.1       -  INVx1_L 62.3         u_decoder_core.u_network.g_buffer[11].u_buffer.{stored[1]/QN -> u_head.u_gate.u_icg/ENA}
     83.9  357.9  8  186.2       -  BUFx3_L 61.2         u_core_reset.hold_pipe[1]/QN -> u_decoder_core.g_store[0].u_store.g_bank[2].u_bank.u_read_data.u_gate.u_icg/ENA
     86.1  220.3  5  214.8       -  OR4x1_L 65.4         u_output_stage.out_valid/QN -> u_output_stage.u_output_gate.u_icg/ENA
     86.5  155.6  4  162.2       -  NAND2x2_L 44.9       u_core_reset.hold_pipe[1]/QN -> u_decoder_core.u_network_gate.u_icg/ENA
     88.5  351.4  7  169.1       -  AND5x1_SL 67.1       u_decoder_core.u_network.g_buffer[7].u_buffer.{head_pending[2]/QN -> u_head.u_gate.u_icg/ENA}
     88.9  339.5  5  133.1       -  AND4x1_R 94.8        u_decoder_core.u_network.g_queue[2].u_queue.{tail[1]/QN -> g_slot[74].u_entry.u_gate.u_icg/ENA}
     90.6  311.6  7   73.4       -  AO31x2_R 82.5        u_decoder_core.u_network.g_buffer[12].u_buffer.{head_pending[0]/QN -> u_head.u_gate.u_icg/ENA}
     90.9  284.1  5  111.3       -  OR2x2_L 60.2         u_decoder_core.u_network.{g_kind[1].g_bank[2].u_arbiter.grant_registered[2]/QN -> g_buffer[2].u_buffer.u_head.u_gate.u_icg/ENA}
     92.1  244.6  4  109.7       -  OR2x2_SL 68.6        u_decoder_core.g_lane[8].u_lane.input_valid/QN -> u_decoder_core.u_network.g_buffer[8].u_buffer.u_head.u_gate.u_icg/ENA
     92.6  332.1  5  133.8       -  AND4x1_R 90.6        u_decoder_core.u_network.g_queue[2].u_queue.{tail[1]/QN -> g_slot[54].u_entry.u_gate.u_icg/ENA}
     92.7  241.6  5  114.9       -  OA21x2_L 62.1        u_decoder_core.g_lane[6].u_lane.input_syndrome[6]/QN -> u_decoder_core.u_network.g_buffer[6].u_buffer.g_slot[6].u_entry.u_gate.u_icg/ENA
     93.1  241.6  5  116.4       -  OA21x2_L 62.1        u_decoder_core.g_lane[6].u_lane.input_syndrome[6]/QN -> u_decoder_core.u_network.g_buffer[6].u_buffer.g_slot[1].u_entry.u_gate.u_icg/ENA
     93.9  335.8  5  130.7       -  AND4x1_R 94.8        u_decoder_core.u_network.g_queue[2].u_queue.{tail[1]/QN -> g_slot[58].u_entry.u_gate.u_icg/ENA}
     94.0  240.9  5  115.3       -  OA21x2_L 62.1        u_decoder_core.g_lane[6].u_lane.input_syndrome[6]/QN -> u_decoder_core.u_network.g_buffer[6].u_buffer.g_slot[5].u_entry.u_gate.u_icg/ENA
     95.5  282.9  5   99.8       -  AND3x1_R 82.6        u_decoder_core.u_network.g_queue[2].u_queue.{tail[1]/QN -> g_slot[34].u_entry.u_gate.u_icg/ENA}
     95.8  239.2  5  114.8       -  OA21x2_L 62.1        u_decoder_core.g_lane[6].u_lane.input_syndrome[6]/QN -> u_decoder_core.u_network.g_buffer[6].u_buffer.g_slot[2].u_entry.u_gate.u_icg/ENA
     98.1  305.0  6  148.5       -  OA33x2_SL 60.3       u_decoder_core.u_network.{g_kind[1].g_bank[3].u_arbiter.grant_registered[13]/QN -> g_buffer[13].u_buffer.u_head.u_gate.u_icg/ENA}

Cones of the ECOs
~~~~~~~~~~~~~~~~~

The idle stop changes ``stop`` and ``next_start`` in
``u_decoder_core.u_sequencer``, and with them every register whose next
state reads ``stop``, ``next_start``, ``pass_start``, ``barrier`` or
``converging`` and the lane and network clock-gate enables. The count adds
registers to ``u_apb_regs`` and changes the ``irq`` register's input.
Worst setup slack at SS, same run:

.. list-table::
   :header-rows: 1

   * - registers
     - worst slack (ps)
     - from
   * - ``occupancy_seen``, ``early_need`` (not in the cone, they feed it)
     - 20.2, 32.8
     - ``g_queue[1].occupancy[6]``, ``pushed_pass[2]``
   * - ``pushed_pass``
     - 62.5
     - ``g_kind[2].g_bank[1].u_arbiter.out_valid``
   * - ``network_clock_enable``, ``xy_free``
     - 80.4, 84.8
     - ``u_z_former.write_group[0]``
   * - ``next_step``, ``decoded_pass``, ``update_axis``
     - 93.0, 95.0, 99.2
     -
   * - ``lane_clock_enable``, ``settle``, ``pass_axis``, ``drop_crossing``
     - 109.8 to 110.2
     -
   * - ``phase``, ``history``, ``converged``, ``commit``
     - 183.3, 187.0, 210.8, 247.1
     -
   * - ``u_lane_gate.u_icg/ENA``: worst, and from ``lane_clock_enable``
     - 118.5, 279.7
     - ``u_core_reset.hold_pipe[1]``
   * - ``u_network_gate.u_icg/ENA``: worst, and from ``network_clock_enable``
     - 86.5, 136.8
     - ``u_core_reset.hold_pipe[1]``
   * - ``u_apb_regs`` on ``clk`` (Gray counts of the crossings)
     - 92.0
     - ``u_cubes_crossing.binary_count[2]``
   * - ``u_apb_regs`` on ``pclk`` (``prdata``, ``irq_status``, ``irq``)
     - 4,879.7 and more
     - ``paddr[9]``
   * - ``irq`` output
     - 5,313.9 (sign-off's timer 5,326.8)
     - ``u_apb_regs.irq``

The pass-control registers have 80 ps or more, so the idle stop can add
three or four gates ahead of them at SS. The network gate is clocked from
the top trunk (its clock arrives at 101 ps against about 400 at the
registers), which is why its enable has the least slack of the two gates.

Clock-path slew limit
---------------------

The clock cells' tables (``BUFx4f``, ``BUFx8`` and ``BUFx12f`` LVT, the
``ICGx1`` clock pin, the ``SDFH`` clock pins) are characterised at input
slews of 5, 10, 20, 40, 80, 160 and 320 ps, the same at every corner; the
SRAMs' clock pins at 9 and 227 ps only. Sign-off holds register clock pins
to 60 ps at TT. On the routed tree, with sign-off's SPEF, the slow corner's
slew over the typical corner's is:

.. list-table:: SS/TT slew ratio on the routed tree (run ``checks_spef``, sessions func_SS and func_TT)
   :header-rows: 1

   * - pins
     - count
     - median
     - least
     - most
   * - register clock pins
     - 30,019
     - 1.445
     - 1.294
     - 1.545
   * - register clock pins over 50 ps at SS
     - 880
     - 1.448
     - 1.307
     -
   * - buffer inputs
     - 2,581
     - 1.448
     - 1.080
     - 1.565
   * - buffer outputs
     - 2,581
     - 1.451
     - 1.349
     - 1.792
   * - clock-gate clock pins
     - 876
     - 1.353
     - 1.228
     - 1.514

Sign-off's 60 ps at TT is 87 ps at SS at the median ratio and 78 ps at the
least. A limit of 80 ps at SS keeps every clock arc within the tables'
densely characterised points (up to 80 ps, beyond which the next point is
160), and on the register pins it means 55 ps at TT at the median ratio.
Pins whose slew comes mostly from wire scale least (a trunk input, 87.4 ps
at SS and 78.2 at TT), because the parasitics are the same at every corner;
those are buffer inputs, which sign-off's 60 ps bar does not cover. So both
modes' SDC set ``set_max_transition 80 -clock_path [all_clocks]``, which the
constraints now carry. The figure binds at SS; at TT and FF it is loose.

Over 80 ps at SS on this layout (sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - pin
     - SS (ps)
     - TT (ps)
     - cause
   * - ``macro_clock_buffer_2`` to ``_13`` ``/Y`` (12 register files)
     - 88.0 to 88.7
     - 59.5 to 60.0
     - one ``BUFx8_ASAP7_75t_L`` on a file's ``rclk`` and ``wclk`` (2 x 25 fF)
   * - ``clkbuf_2_0_0_clk/A``
     - 87.4
     - 78.2
     - ``clknet_leaf_0_clk``: one ``BUFx12f`` drives 229.5 um of trunk wire to three branch buffers and ``u_network_gate``
   * - next: ``clkbuf_leaf_*__033807_/A`` (the gated tree of ``g_buffer[10]``'s head)
     - 77.2 to 78.4
     -
     - a ``BUFx4f`` root on 100.7 um of wire to 8 leaf buffers

Why, in ``flow/clock.tcl``: the tree builder's ``-max_slew 30`` and
``-max_sink_slew 60`` aim at register clock pins only, so trunk nets and the
roots of gated trees have no bound, and the builder used ``BUFx4f`` at
trunk level (``clkbuf_2_0_0_clk``, ``clkbuf_2_2__f_clk``). The macro clock
buffers are added after the tree by ``hang_macro_clocks`` with one cell for
every macro, and nothing later sizes them: ``repair_clock_nets`` only splits
long wires, and the routed repair in ``flow/detail.tcl`` judges register
pins. The macro pins themselves read 67.5 ps; it is the buffer's own output
that is over.

Which cell for the register files' clock buffers: the flow as changed for
the next run uses ``BUFx12f_ASAP7_75t_L`` for all 22 macros. That meets the
limit but clocks the register files 18.5 ps earlier, which the paths into
their write data cannot absorb. Swapped on this layout (router's timer, sign-off's SPEF, runs
``whatif``):

.. list-table:: The 12 register files' clock buffers, swapped in place
   :header-rows: 1

   * - cell
     - slew at SS (ps)
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``BUFx8_ASAP7_75t_L`` (as built)
     - 88.7
     - +10.5
     - +12.1
   * - ``BUFx12f_ASAP7_75t_L`` (next run as set)
     - 62.7
     - -8.0
     - +12.1
   * - ``BUFx10_ASAP7_75t_L``
     - 73.2
     - +1.7
     -
   * - ``BUFx12f_ASAP7_75t_R``
     - 75.3
     - +3.3
     -
   * - ``BUFx12_ASAP7_75t_R``
     - 77.7
     - +13.5
     - +12.1

``BUFx12_ASAP7_75t_R`` keeps the files' arrival (3 ps later at SS, the same
at FF) and meets the limit with 2.3 ps to spare. The ten single-pin SRAMs
should keep ``BUFx8_ASAP7_75t_L`` (48.4 ps): with ``BUFx12_ASAP7_75t_R`` on
all 22, hold at FF fell from +12.1 to +7.9 ps. The trunk needs a shorter
first level: ``-distance_between_buffers`` on ``clock_tree_synthesis``, or a
``-max_wire_length`` on ``repair_clock_nets``, at about 100 um.

Causes and fixes
----------------

Sign-off reads +10.6 ps, and only two endpoints are under 20 ps: the
syndrome read-modify-write's register side into ``g_store[2].g_bank[1]``
(``wdata_in``) and the sequencer's ``update_axis[0]`` into the read port of
``g_store[0].g_bank[0]``. Every group's worst paths and their cause in the
layout (run ``groups``, with the hold buffers audited at FF in run
``hold_audit``):

.. list-table::
   :header-rows: 1

   * - group, worst (ps)
     - path
     - cause
   * - register to macro, +10.5
     - ``modify_coordinate[5]`` to ``wdata_in[42]``, 12 cells, 59 um
     - logic depth (the 6-to-64 column decoder, the XOR and the forwarding
       mux, 430 ps) and two hold buffers at the pin (89 ps at SS). At FF the
       two buffers take 35.3 ps and the pin still has 40.7 ps of hold slack.
       The routed hold repair at FF stacked both at the macro pin, where the
       long path pays for them too.
   * - register to macro, +18.4
     - ``update_axis[0]`` to ``ren_in`` and ``raddr_in`` of
       ``g_store[0].g_bank[0]``, 11 to 13 cells, 146 to 158 um
     - placement distance from the sequencer to the far bank, and seven
       hold buffers (281 ps at SS), three of them shared at the root of the
       fan-out (``hold20895``, ``hold31077``, ``hold26159``, 141 ps at SS,
       56 ps at FF, with 33.0 ps of hold slack through them at FF).
   * - register to register, +20.2
     - ``g_queue[1].occupancy[6]`` to ``occupancy_seen[2]``, 19 cells, 19 um
     - logic depth (the largest of four queue occupancies), already LVT and
       SLVT; one hold buffer (30.5 ps) with 32.6 ps of hold slack at FF.
   * - register to register, +21.9
     - ``port_data[58]`` to ``x_collect[14][6]``, 13 cells, 27 um
     - logic depth with RVT cells (``FAx1`` 71.5 ps).
   * - read-modify-write, +58.2
     - cube bank ``rd_out`` to its own ``wd_in``, 2 to 5 cells, up to 232 um
     - placement: the flip mask XOR and the write mux sit away from the
       bank's pin edge, so the loop leaves the channel and comes back. For
       ``g_buffer[1].g_bank[2]`` bit 94 they stand at (150, 148) um, above
       the pins at (153, 16) and (153, 55), in the band between the rows.
   * - clock-gate enables, +72.2
     - lane input to a network buffer's head gate
     - the gates hang near the tree's root, so their clocks arrive early.
   * - input ports, +76.8
     - ``in_data`` to ``port_data``, 6 hold buffers (205 ps)
     - hold padding against the input's 0 ps minimum delay; not binding.
   * - macro to register, +112.9
     - cube bank ``rd_out`` to ``read_data``, 0 to 2 cells, 150 to 270 um
     - placement: the read-data registers stand up to 270 um from the pins
       they register, with 200 ps of wire (``read_data[94]`` of that bank at
       (74, 129) um); not binding.
   * - output ports, +130.8 at sign-off
     - ``out_data`` registers to the pins, 3 hold buffers
     - not binding.

What each fix at the cause gives, measured by changing cells in place on a
copy of the final database and timing it with sign-off's SPEF at SS and
again at FF (runs ``vt`` and ``hold_removal``; no cell moved, no wire
changed):

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - setup at SS (ps)
     - hold at FF (ps)
   * - as built
     -
     - +10.5
     - +12.1
   * - RVT to LVT on the data cells of the paths under 25 ps (hold buffers
       kept)
     - 32
     - +20.2
     - +12.1
   * - the same under 30 ps, LVT to SLVT where already LVT
     - 97
     - +32.8
     - +12.1
   * - one surplus hold buffer out on each of the six worst endpoints
     - 6
     - +21.0 (at most; the joined nets lose part of their wire)
     - +12.1 overall, 17.5 to 27.5 at those six pins
   * - ``BUFx12_ASAP7_75t_R`` on the register files' clock buffers
     - 12
     - +13.5
     - +12.1
   * - the 32 threshold swaps and the 12 clock buffers together
     - 44
     - +20.2
     - +12.1

Each of the first three changes brings setup over +15 ps in this view. The
threshold swap keeps the footprint, so on the routed database it needs no
new routing, only the new GDS. The SLVT share stays at 4.7% (66 more SLVT
cells with the 97 swaps). The proposals for the flow are:

- ``flow/eco_timing.tcl``: aim the slow-corner repair at a setup margin
  (``eco_setup_margin``, 10 ps in the router's own extraction, which reads
  about 9 ps short of sign-off). Today it stops at 0 ps in its own view. We
  ran the stage so changed on a copy of this layout's ``hold/routed.odb``
  (run ``eco_margin``, one thread, 4.5 min at SS and 5 min at FF). The slow
  session kept one round at +11.5 ps in its own view, sizing and swapping
  thresholds; the fast session added 972 hold buffers, as the built flow
  did (970). Extracted with ``flow/extract.tcl`` and checked by
  ``flow/corner.tcl``, the result reads +20.2 ps of setup at SS (worst:
  ``occupancy_seen[2]``, then ``wdata_in`` of ``g_store[2].g_bank[1]`` at
  +20.2) and +12.1 ps of hold at FF, with no router violation and two more
  cells.
- ``flow/hold.tcl`` and the fast-corner session of ``flow/eco_timing.tcl``:
  after the hold rounds, take out the hold buffers on setup paths under the
  aim whose fast-corner hold slack exceeds their own fast-corner delay plus
  ``eco_hold_margin`` (listed by the slow session, judged by the fast one),
  and route the joined nets. On this layout that is at least one buffer on
  each of the six worst endpoints.
- ``flow/setup.tcl`` and ``flow/lib.tcl``: the register files' clock
  buffers as ``BUFx12_ASAP7_75t_R`` (the clock-path limit above), which also
  gives the files' write data 3 ps.
- ``flow/place.tcl``: each cube bank's port logic (``u_cube_store.g_buffer[*].g_bank[*].u_bank``,
  the flip XOR, write mux and ``read_data`` registers) in a region in the
  channel at its macro's pin edge, as the plan has it. This is not needed
  for +15 ps, but it keeps the flip loop (+58 ps) and the read data
  (+113 ps) short once the ECOs take cells from the crowded field.

The sequencer's ``update_axis`` and ``read_axis`` reach all twelve banks
from one register each. A copy for each axis group beside its banks would
remove the 146 to 158 um, but that is an RTL change, which revision A does
not take; the hold-buffer and threshold fixes above cover it.

Runs
----

All runs read copies of ``build/fec3d/final/fec3d.odb`` (the router) or
sign-off's ``layout/final.odb`` (OpenROAD) of the layout of commit 2ecc2cf,
with the SDC of the working tree at the time (the clock-path limit does not
change slack).

- A, D, X1, X2, E, B: the router, one thread, on a scratch script that sources
  ``flow/setup.tcl``, reads the database and either extracts as
  ``flow/corner.tcl`` does or reads a SPEF, then reads the SDC.
- F, G: ``openroad -threads 1`` on sign-off's ``timing/func/SS/sta.tcl``
  without its audit wrappers, with sign-off's or the router's SPEF.
- ``checks_spef``: ``flow/corner.tcl`` with ``read_spef`` in place of the
  extraction, ``MODE=func CORNER=SS`` (then TT, FF), on the SPEF of the
  proposed ``flow/extract.tcl``.
- ``groups``: ``flow/timing_groups.tcl`` in the router, one thread, with
  ``CHECK_DB`` the final database, ``TIMING_SPEF`` sign-off's ``SS.spef``
  and ``CORNER=SS`` (20 s to 1 min 50 s as the core was shared, 1.4 GB). With a missing SPEF it stops with exit status 1 and
  writes no report.
- ``whatif``: ``replace_cell`` on the macro clock buffers in memory, timed
  at SS and FF on sign-off's SPEF; no placement or routing was changed, so
  the larger cells' footprint is not checked.
- ``vt``: the same kind of session, swapping RVT to LVT (and LVT to SLVT)
  on the data cells of the SS paths under an aim of 25 or 30 ps, hold
  buffers and registers left alone, then the swap list replayed at FF.
- ``hold_audit``: the hold buffers on the SS paths under 30 ps, with their
  delay and the hold slack through them at FF.
- ``hold_removal``: six hold buffers taken out in memory (their loads
  joined to the input net) and timed at SS and FF. The SPEF has no wire for
  the joined pins, so the gain is an upper bound.
- ``eco_margin``: the proposed ``flow/eco_timing.tcl`` and ``flow/setup.tcl``
  run as the Makefile runs that stage (``CORNER=SS``, then ``CORNER=FF``) on
  a copy of ``build/fec3d/hold/routed.odb``, then ``write_def``, the proposed
  ``flow/extract.tcl`` and ``flow/corner.tcl`` with ``read_spef`` at SS and
  FF.

Not run: no flow stage other than the timing ECO was rerun, and no
sign-off run was made on a changed layout. The trunk fix
(``-distance_between_buffers``) and the clock-buffer cell by pin count were
not built, only swapped in place; the bank port-logic regions and the
hold-buffer pass are proposals without a run. 


Adopted, and run 6
------------------

- The extraction for the checks (``flow/extract.tcl``, the ``extract`` stage)
  went in as proposed. On run 6 its SPEF again equals the one sign-off
  extracts (compared net for net on the layout of commit 5060b07), and the
  router's own extraction of the same database read 271.4 pF against
  253.1 pF.
- The timing ECO's setup margin at SS went in at 20 ps, not 10. With it the
  router's view went from -20.2 ps before the ECO to +21.1 ps after it on
  run 6, and the checks on sign-off's extraction read +24.7 ps at SS and
  +10.0 ps of hold at FF.
- The SRAM clock buffers stayed one cell, ``BUFx12f_ASAP7_75t_L``. It clocks
  the register files earlier, as the swap above showed, but with the larger
  setup margin the register-file write paths are +32.9 ps on run 6, and the
  tree's worst pin is 65.0 ps at SS, 15 ps inside the 80 ps limit.
- The copy engine's write registers are fixed at the centre of the
  register-file pins they drive (``flow/place.tcl``), which took the mask
  path that limited an earlier layout with spare cells (+0.9 ps at sign-off)
  out of the worst 20 of its group on run 6.
- The scan port buffers are fixed beside their pins, after sign-off's
  electrical check failed on the ``scan_out[31]`` buffer (320.8 ps of slew
  at SS, 315 um of wire) of the first layout with spare cells.
- Not taken: the trunk's ``-distance_between_buffers`` (its pin is 65.0 ps
  at SS on run 6), the threshold swaps and the removal of surplus hold
  buffers (kept in reserve for the ECOs).

``make timing-groups`` on run 6 wrote ``runs/timing-run6-groups.txt`` and
``runs/timing-run6-cones.txt`` (generated files, committed as written; the
generator is ``flow/timing_groups.tcl`` on the final SPEF). The worst of each
group at SS:

.. list-table:: Setup at SS by group, run 6 (checks on sign-off's extraction)
   :header-rows: 1

   * - group
     - worst (ps)
     - path
   * - register to register
     - +24.7
     - flip queue 0 ``occupancy[4]`` to the sequencer's ``occupancy_seen[2]``, 19 stages, 3 hold buffers
   * - register to macro
     - +32.9
     - syndrome bank ``modify_coordinate[2]`` to ``wdata_in[21]``, 13 stages, 3 hold buffers
   * - read-modify-write, macro to macro
     - +80.6
     - cube bank ``rd_out[110]`` to ``wd_in[110]``
   * - input ports
     - +106.8
     - ``in_data[66]`` to its port register
   * - clock-gate enables
     - +113.9
     - flip queue 0 ``tail[5]`` to an entry gate's ``ENA``
   * - output ports
     - +137.5
     - ``out_valid``
   * - macro to register
     - +142.8
     - cube bank ``rd_out[240]`` to its read register

The cones of revision B's changes keep at least 131.8 ps at SS where a
register reads stop, next_start, pass_start, barrier or converging
(``xy_free``), 161.7 ps at ``network_clock_enable`` and 179.9 ps at
``lane_clock_enable``; the ``occupancy_seen`` registers, which the ECOs do
not touch, are the design's worst at +24.7 ps. The binding path is logic
depth across a clock gate near the root: the flip queues' occupancy
registers sit behind the network clock gate and the sequencer's registers
on the free-running clock, so the two share little of their clock paths,
and the 5% early and late derates on the rest take 42.9 ps off the path at
SS (capture clock at 359.9 ps against a launch at 402.8 ps).
