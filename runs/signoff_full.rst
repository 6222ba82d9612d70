Full sign-off run of the frozen RTL
===================================

This run built the chip with ``make signoff`` from commit 538231d on 8
threads, from synthesis to the filled GDS with seal ring, and ran
``signoff run signoff/malambo.toml -j 8 --record`` in both modes at the
slow, typical and fast corners. Its figures are in ``runs/signoff.csv``.
The RTL is the frozen one (``runs/rtl_freeze.rst``).

.. image:: malambo_routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - WNS +0.979 ns at slow (placement estimates); decoder ACS +3.018 ns,
       bank and bin select +6.494 ns, bank read +0.979 ns
   * - clock tree
     - WNS +0.396 ns, hold +0.021 ns; core_clk insertion up to 3.58 ns,
       registers outside the bank branches within 0.84 ns, 2,208 tree cells,
       no bank register clocked ahead of its bank
   * - global route
     - no overflow; WNS +0.110 ns, hold -0.077 ns
   * - detailed route
     - 0 violations; 37 antenna nets
   * - ECO, functional pass
     - setup -0.758 to +0.067 ns and hold -0.078 to +0.027 ns on extraction
       scaled to the sign-off's corners, 276 cells; 0 routing violations,
       0 antenna nets
   * - ECO, shift pass
     - hold -0.455 to +0.031 ns in ``shift`` at fast, 107 cells; 0 routing
       violations, 0 antenna nets
   * - final
     - 49,554 cells, 873,002 um2, fill left out

Timing at sign-off
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow, setup / hold
     - Typical, setup / hold
     - Fast, setup / hold
   * - ``func``
     - +0.063 / +0.033 ns
     - +3.879 / +0.051 ns
     - +5.364 / +0.016 ns
   * - ``shift``
     - +4.557 / +0.033 ns
     - +7.203 / +0.051 ns
     - +8.704 / +0.011 ns

The ``slack`` check passes in both modes at every corner, and so do
``sdc``, ``constrained``, ``exceptions``, ``corners`` and ``parasitics``.
Static IR drop is 0.12% on VDD.

Checks that pass
----------------

lock, design, size, structure, bench (16 of 16), coverage, mutants,
crossings, equiv, antenna, placement, parasitics, corners, slack, sdc,
constrained, exceptions, grid, power, ir, macros and gatesim pass every
item; most of them failed only on a row of ``signoff/pending`` that no
longer named a miss, and those rows are gone.

Misses
------

Each is a row of ``signoff/pending``.

* ``routing:shorts`` and ``lvs:shorts``: one VDD to VSS short on TopMetal1 at
  (1315.38, 2756.50) um. The north VSS pad strap (1313 to 1373, 2745 to
  2796 um) overlaps the end of a core VDD strap that the grid runs on to
  y 2768 um.
* ``routing:top_layer``: the 40 nets named are the signal pads' bond
  connections, and the shapes lie inside the kit's bond pad cells. The
  project's ``scripts/own/signal_layers.py`` stands in and finds no routed
  signal wire above Metal5 on 50,029 nets (``tool:`` row).
* ``rtl:registers``: 1,168 of 6,564 registers' next states differ from the
  RTL, the search window select's among them, and some channelizer and
  demodulator registers stay undecided. The cause is not found; gatesim of
  the same netlist passes every bench run.
* ``electrical``: 19 pins over slew at slow (worst 3.75 ns on NAND4 nets in
  the decoder whose routes the last detailed route lengthened), 19 outputs
  over 300 fF, the survivor memory's ``A_DOUT`` up to 76.6 fF against 64 at
  typical, and the pattern memory's ``A_ADDR[3]`` at 0.499 ns against 0.476
  at typical. The flow repairs slews only at the slow and fast corners and
  before the ECO's own detailed route.
* ``clocks``: ``sts_irq`` is clocked 0.672 ns ahead of the port registers'
  mean (0.5 allowed), because it is clocked early for its 2 ns board
  budget, and 8 ``hst_clk`` pins of the host link see 194 ps of clock slew
  at typical against 150.

* ``drc``: 7 rules over after 93 minutes of the kit's deck: TopVia2 width
  and space (TV2.a 105, TV2.b 105 markers) on the grid's top vias at the pad
  straps, TopMetal1 fill within 3 um of TopMetal1 (TM1Fil.c 25) beside the pad
  ring, slits missing in wide TopMetal pad straps (Slt.c.TM1 2, Slt.c.TM2 10),
  and Metal2 density under 35% (M2.j, and M2Fil.h in 3 windows). The 848
  markers where the kit's bond pads meet their I/O cells are noted by the
  sign-off and not counted.

The verdict was SIGNOFF FAIL, since the checkout's pending list still held
the rows of the earlier run, under which nothing fails any more. The rows
are now removed, and every miss above has a row.

Memory
------

The sign-off's own Python process reached 38 GB of the machine's 47 GB in
this run, with only its own tools beside it after its first minutes. The
previous run, with the flow's ECO beside it, was stopped by the kernel at
45 GB (``runs/signoff_first.rst``).
