First routed chip and first full sign-off run
=============================================

This run built the chip with ``make signoff`` from commit b2c19e8 on 8
threads: the netlist with the held channelizer sample, the corridor
floorplan, the designed clock tree, global and detailed routing, the ECO
stage, fill, seal ring and GDS. ``signoff run signoff/malambo.toml -j 8``
then ran every check in both modes at the three corners until the machine
ran out of memory.

.. image:: malambo_routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - global route
     - no overflow; WNS +0.078 ns, hold -0.029 ns on global-route estimates
     - 12 min
   * - detailed route
     - 21,088 violations after the first pass, 0 after the sixth; 54 antenna nets
     - 14 min
   * - ECO (nominal extraction)
     - setup -0.659 to -0.062 ns, hold -0.116 to +0.028 ns with 47 cells;
       antenna nets 55 to 0 in two rounds of diodes; 0 routing violations
     - 22 min
   * - fill, seal ring, GDS
     - 107 MB; Metal1 to TopMetal2 and Activ fill in 99 s
     - 2 min

The ECO's first attempts stopped in the detailed router with DRT-1010
(diagonal wires at SRAM pins) on 36 nets that the ECO had not touched::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(434.88, 1165.33)
  end=(435.36, 1154.16), layer Metal2 on net net2555

The routed database itself was clean: the detailed router ran on it without
error. Extraction in the same session orders each net's wires again in
memory and joins two segments at an off-grid SRAM pin into a diagonal, so
the ECO now extracts in a session of its own (``flow/eco_extract.tcl``) and
reads the routed database afresh with the SPEF.

Sign-off
--------

The run was stopped by the kernel after 21 minutes, when one of the
sign-off's Python processes reached 45 GB of the machine's 47 GB while the
LVS and macro checks and four gate-level simulations ran side by side::

  Out of memory: Killed process 30660 (python3) total-vm:61375056kB,
  anon-rss:44987740kB

Every check that had finished by then is listed here. ``drc``, ``lvs``,
``ir``, ``macros``, ``gatesim``, ``mutants``, ``routing`` and ``rtl`` gave
no verdict in this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage
     - pass (bench 16 of 16)
   * - structure, crossings, equiv, antenna, placement, parasitics,
       corners, constrained, exceptions, sdc, grid, power
     - every item passes; each check failed only on its pending row, which
       no longer names a miss
   * - slack
     - setup in ``func`` at slow -0.584 ns, 324 of 13,997 endpoints, from
       the decoder's ``read_bank`` register to ``metric_out``; hold in
       ``shift`` -0.371 ns at slow, -0.231 ns at typical, -0.175 ns at fast,
       28 to 47 scan links from host and sample registers
   * - clocks
     - port skew of ``sts_irq`` 0.508 ns ahead of the mean (0.5 allowed)
   * - electrical
     - 57 pins over slew at slow (worst 3.90 ns on a NAND4 net in the
       decoder), up to 30 pins over 300 fF, ``A_DOUT[34]`` of the survivor
       memory at 72 fF against 64 at fast, ``A_ADDR[0]`` of the pattern
       memory at 0.507 ns against 0.476 at typical

Causes and fixes
----------------

The ECO judged setup with the extraction rules' nominal capacitance and saw
-0.062 ns, while the sign-off takes the capacitance times 1.12 at the slow
corner and found -0.584 ns on the decoder's bank select, a single register
that drives 640 mux bits through five buffer levels. The RTL now gives each
of the eight read ports its own copy of the select (commit bbfb60d), kept
apart in synthesis by a keep attribute, and the ECO extracts with the
sign-off's scaling at both corners (commit 3b68ef4).

The flow repairs hold with the functional clocks only. In ``shift`` the host
and sample registers are clocked by ``core_clk`` through their test muxes,
so their scan links to core registers were never repaired. A second ECO pass
now repairs hold and slews with the ``shift`` constraints.

The status register was clocked early until its output kept 0.55 ns of
slack, which took it 8 ps past the port skew limit; the target is now
0.45 ns (commit b1b70cb).
