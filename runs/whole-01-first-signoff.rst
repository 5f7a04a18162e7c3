Whole run 1: first complete sign-off run
========================================

``signoff run`` on a copy of the routed layout of commit b0a1938 (16 lanes,
85,155 synthesised cells, die 357.696 x 223.560 um) ran every check in both
modes and gave SIGNOFF FAIL: 22 checks passed, seven failed.

Passed: lock, size, design, bench, coverage, gatesim (20 runs), equiv, rtl,
lvs, placement, grid, macros, parasitics, corners, power (251.9 mW), sdc,
constrained, exceptions, goals, routing and drc among them.

Failed, with the report's lines::

    FAIL  structure    unread_input: 37 unread inputs not listed
    FAIL  crossings    unlisted/func: 139 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/SS: 67 pins over; worst ...u_z_former.output_slice[16][4]/SE 0.4681 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.015992 ns ... port_write/QN to ...u_macro/we_in; 426 of 64946 endpoints miss
    FAIL  clocks       slew/func/TT: 85.19 ps (at most 60); 190 of 30019 pins over
    FAIL  ir           drop/VDD: 7.6619 % (at most 3) at u_decoder_core.g_store[1].u_store.g_bank[2].u_bank.u_array
    ERROR record       runs/signoff.csv has no row for fec3d

Structure and crossings were configuration: the unread APB bits and
test_mode are now listed with their reasons, and every crossing has an entry
(synchroniser, reset or qualified). Neither was run again. The other four
are design work and stand in signoff/pending: scan_en needs a buffer tree,
hold needs repair at the fast corner, the clock tree's leaf slew must be held
at CTS, and the power grid over the decode field must be denser.
