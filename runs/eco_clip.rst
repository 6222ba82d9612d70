Clip ECO, first build
=====================

This record covers the first build of the per-bin clip ECO (``make clip``)
on the layout of run signoff-closure, with the scripts of commit a621e48. The
build had not ended when this record was written, and the ECO has no
sign-off run yet.

Patched copy and netlist patch
------------------------------

``eco/apply.sh`` applied both patches. On the copy, the unit tests pass
(search 707 checks, packet 686, the other units unchanged), and
``signoff run signoff/malambo_eco.toml --only lock,design,bench`` passes 17
of 17 items, among them the ``clip`` run. The synthesized copy has 6,644
registers against the frozen netlist's 6,636. ``eco/netlist_patch.py`` listed:

.. code-block:: text

   netlist_patch: 6644 registers, 8 new: clip_level[0..3], search_clip_level[0..3]
   netlist_patch: 8 registers, 0 cone gates, 4 instances with 464 gates, 40 cuts

The new registers need no gates of their own: each takes its data straight
from a register that the database has (``g_slot[9].value`` and
``clip_level``), its clock from its clock gate's tree and its reset from the
reset bypass.

Insertion
---------

``eco/clip.tcl`` cut the 40 lane input registers, which keep their scan
links, added the 464 clip gates at the centre of each lane's input registers
and loads, added the 8 registers as scan flops and stitched them in two groups
ahead of ``g_slot[10].value[7]`` and ``srch_bank_en[4]``. Detailed routing of
the 534 touched nets began at 2,070 violations and ended at 0, and 3 antenna
diodes went in. Against the signed-off database:

.. list-table::
   :header-rows: 1

   * - Figure
     - After insertion
     - Bound
   * - cells added
     - 475
     -
   * - cells removed, resized, moved
     - 0, 0, 0
     -
   * - changed instances
     - 475 (0.87% of 54,292 with antenna diodes)
     - under 2%

Timing after insertion
----------------------

The first timing pass read setup at -3.559 ns on its extraction. The worst
path runs from ``search_clip_level[1]``, placed beside the packet engine's
``clip_level`` and driving 29 clip inputs in four lanes on 0.509 pF (3.2 ns
slew, 2.46 ns from clock to output), through lane 3's clip (3.5 ns) and the
Booth rows to ``pair_q[10]``. The plan's review (E2, E3) asked for the copy at
the lanes and buffers on the level's fanout. ``eco/clip.tcl`` places each new
register beside its data source instead, and leaves the fanout to the timing
pass, which buffered the four level registers among 47 drivers. That pass's
detailed route began at 4,539 violations.

Next
----

Place the sequencer's copy of the level at the centre of the four lanes,
buffer its fanout in the insertion, and let the timing passes, finish, change
count and ``signoff/malambo_eco.toml`` run to the end.
