Clock tree and first global route
=================================

This run took the four-lane placement (WNS -0.188 ns) through the clock tree
and global routing with the flow of commit 7a7921a and the global-route
settings of the following commit, on 8 threads. The clock tree stage met hold
and left three setup endpoints. Global routing on Metal2 to Metal5 did not
converge, so detailed routing was not started.

.. image:: malambo_cts.png

Clock tree
----------

``flow/cts.tcl`` builds the tree with the stock builder, with sinks clustered
by 8 (the kit's fanout limit), SRAM clock pins clustered by 4 within 200 um,
and a buffer every 100 um on the trunk. The SDC is then read again with
propagated clocks, and setup (slow corner, 0.1 ns margin), hold (fast corner,
0.04 ns margin) and setup again are repaired. The stage takes 1.5 minutes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion at slow
     - Spread at slow
   * - ``core_clk``
     - 6,308
     - 2.25 to 4.44 ns
     - 1.91 ns
   * - ``hst_clk``
     - 144
     - 1.32 to 1.79 ns
     - 0.47 ns
   * - ``smp_clk``
     - 52
     - 1.46 to 1.64 ns
     - 0.18 ns

The SRAM clock pins (``A_CLK``) are reached at 2.25 to 2.72 ns, the earliest
sinks of ``core_clk``. Every bank output register is clocked 0.85 to 0.87 ns
after its bank, so no register is clocked ahead of the bank it captures. The
latest sinks are the Viterbi metric registers behind their group clock gates
(``g_group[n].group_clk``), which gives the spread of 1.9 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - WNS, slow corner
     - -0.188 ns
     - -0.206 ns
   * - TNS, slow corner
     - -0.339 ns
     - -0.274 ns
   * - worst hold, fast corner
     - -0.286 ns (ideal clocks)
     - +0.022 ns
   * - standard cells
     - 45,656
     - 50,056
   * - cell area
     - 753,622 um2
     - 897,268 um2

The three setup misses are the butterfly multiplier's ``partial_low`` bits,
the path that the placement record traces to the sample FIFO's read select.
The tree has 2,539 buffers, and hold repair added 1,451 on 1,226 endpoints,
among them the SRAM data inputs and the scan links. The second setup pass
found no miss on the placement estimates; the three misses appear after the
final legalization.

Global route
------------

``flow/grt.tcl`` routes globally with the adjustments 0.45, 0.35, 0.1 and
0.1 on Metal2 to Metal5 and 15 congestion iterations. It stops the flow when
overflow remains::

  Metal2          440083        184066           41.83%             1 /  4 / 4915
  Metal3          659052        251123           38.10%             4 /  1 / 9060
  Metal4          730626        128647           17.61%             1 /  5 / 5785
  Metal5          897863        156616           17.44%             3 /  0 / 656
  Total          2727624        720452           26.41%             9 / 10 / 20416
  Error: grt.tcl, 56 global route overflow 20416: detailed routing not started

Usage is only 26%, so the overflow is local. Of the overflowing cells in the
core, most have no vertical capacity at all: they lie over the row B banks
and the two centre-slot memories, whose obstructions cover Metal1 to Metal4.
The nets that overflow are the Viterbi group clocks, the Viterbi metric
registers and the bank read data (``bank_q``), which must pass between
channel 1 and channel 2. Between the two channels the only vertical openings
are the 131 um between the centre slot's memories and the two 15 um gaps
beside the slot. Nets that find no room there detour through the pad ring,
where the pads leave no capacity, and timing on the global route is
meaningless (WNS -47 ns, hold -18 ns on detoured clock nets).

An earlier attempt with the adjustments 0.65, 0.5, 0.15 and 0.15 was stopped
at its 25th congestion iteration, 12 minutes in.

Trial with TopMetal1 open to signals
------------------------------------

TopMetal1 runs vertically, and between the grid's 6 um straps every 75.6 um it
has about 29 free tracks. As a trial outside the flow, TopMetal1 was opened to
signals and clocks.

.. list-table::
   :header-rows: 1

   * - Routing layers
     - Overflow
     - WNS at global route
   * - Metal2 to Metal5
     - 20,416
     - -47.1 ns
   * - Metal2 to TopMetal1, clocks to Metal5
     - 2,088
     - -7.3 ns
   * - Metal2 to TopMetal1, clocks too
     - 870
     - -5.6 ns (-0.74 ns after ``repair_design`` on the route)

Opening TopMetal1 removed the detours. Of the 745 congested cells left in
the trial, 368 lie inside the pads, on the pads' core-side nets
(``smp_data_core[n]`` and others) whose pins lie up to 22 um inside the pads,
as the global route trial record found; most of the rest lie at the top of
the centre slot. The floorplan keeps signals below TopMetal1, so this trial
was not taken into the flow.

The trial went on to ``repair_design`` and one setup pass on the global
route (WNS -0.74 ns, hold -0.47 ns before any hold repair), fill cells and
detailed routing on 8 threads. It was stopped after four iterations, 37
minutes in, far from converging:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 47,159
     - 8.7 min
   * - 1
     - 25,260
     - 8.5 min
   * - 2
     - 23,985
     - 8.3 min
   * - 3
     - 12,002
     - 11.8 min

The violations of iteration 2 are shorts (8,545 on Metal2, 4,478 on Metal4,
3,102 on Metal5, 1,783 on Metal3) and metal spacing (3,884 on Metal2,
1,046 on Metal4)::

  Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
  Cut Spacing          0      1      0      0    298      0      0      0
  Metal Spacing     3884      0     92   1046      0    471      0    200
  Short             8545      4   1783   4478      0   3102      6     72

What is open
------------

* The pads' core-side pins need access from the gap between pads and core,
  as the global route trial record proposes.
* The channels need more vertical room between them than the bank grid leaves.
  Either the centre slot's memories move so that the slot is open across
  more of its width, or signals may use TopMetal1 between the grid straps.
* Detailed routing, fill, seal ring, GDS and the full sign-off wait for a
  global route without overflow.
* The finish stage (GDS, seal ring and fill) was tried on the clock tree
  database only: streaming, the seal ring and the fill took about one minute
  each.
