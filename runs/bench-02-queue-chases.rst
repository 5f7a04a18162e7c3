Bench 2: flip-queue chases at every distance up to 160 slots
============================================================

The chases of ``+test=rmw_same_entry`` met every head-to-tail distance from
16 to 144 slots on queues 0 and 1, but missed 32 on queue 2 and 48 on
queue 3, and none reached 160. The specification's section on the
testbench runs describes the new chases; this record gives the measurement
and what it cost.

Measurement
-----------

``make bench-chase`` binds ``tb/fec3d_chase_probe.sv`` into each flip queue,
outside sign-off's runs, and runs ``+test=rmw_same_entry`` with seed 1, the
seed of sign-off's run. A crossing is a push at the head's offset in another
group of slots, followed in the next cycle by the reload of the head's
committed flip from the first read level; its distance is tail minus head in
the cycle of the push. The target fails unless every queue meets every
distance in ``CHASE_DISTANCES`` (16 to 160).

.. list-table:: Distances met (slots), seed 1
   :header-rows: 1

   * - queue
     - bench before (commit b1bccdf), probe added
     - bench of this change
     - largest distance after
   * - 0
     - 16 to 144
     - 16 to 160
     - 168
   * - 1
     - 16 to 144
     - 16 to 160
     - 169
   * - 2
     - 16, 48 to 144
     - 16 to 160
     - 166
   * - 3
     - 16, 32, 64 to 144
     - 16 to 160
     - 167

No queue was ever without space, so no lane waited on a full queue. The same
bench with ``+seed=2`` to ``+seed=8`` met every distance, with largest
distances up to 172. A crossing at 176 would put the tail on the head's own
slot, which is a full queue, and a queue takes no flip at 175 entries.

The probe reproduced the table of the old bench exactly (the two misses and
no 160). Against the full list the old chases fail::

    queue 2: 16 48 64 80 96 112 128 144 (misses 32 160)
    queue 3: 16 32 64 80 96 112 128 144 (misses 48 160)

and the new chases fail against a list that adds 176 (every queue
``(misses 176)``).

Cost and sign-off checks
------------------------

The run grew from 29,137 to 31,185 cycles (one more cube, 13 in all); its
edge limit stays 37,000. Sign-off's ``rtl_simulation_s``, the processor time
of all eleven runs, read 31.9 s before and 35.4 s after on the shared
machine (``signoff run signoff/fec3d.toml --only bench``); the run of this
test alone went from 3.36 to 3.46 and 3.55 s, and the other runs, which did
not change, moved by up to 1.2 s with the load. Whole run 6 read 37.4 s for
the old bench; the limit is 40 s.

With the new bench, ``--only bench`` passed (15 of 15), ``make
revision-b-bench`` and ``make bench-assertions`` passed all eleven runs, and
``--only mutants`` caught 30 of 30 over all modules and 17 of 20 in control
logic with the default draw, and 26 of 30 and 17 of 20 with ``--seed 3``.
The survivors are the ones the specification lists; none of them lies in a
flip queue, so the wider chases kill none of them.

What the probe does not measure: which pair of slot groups the head and the
tail stand in at each crossing. A mutant on one bit of a group number is
caught only when its pair comes up.
