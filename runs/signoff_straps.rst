Sign-off run with the split pad straps
======================================

This run rebuilt the chip with ``make signoff`` from commit e7af774 on 8
threads, from the power grid onwards, and ran the full sign-off in both modes
at the slow, typical and fast corners. The RTL is the frozen one. Its figures
are in ``runs/signoff.csv`` and its row in ``runs/runs.csv`` is
``signoff-straps``.

.. image:: malambo_routed.png

Changes since the last full run
-------------------------------

The last full run (``runs/signoff_full.rst``) found a VDD to VSS short, top
via and slit rule misses at the supply pad straps, TopMetal1 fill too close
to the pads, Metal2 under its density minimum, and slew and capacitance
misses after the ECO. The grid, the fill and the ECO were changed:

* Each supply pad strap is drawn in pieces of at most 28 um, which keep 3 um
  from every core strap of either net. A core strap that runs through the
  rings to its own ring can no longer meet a pad strap of the other net, and
  no TopMetal shape is wider than the 30 um that needs slits. The narrowest
  pad keeps 25 um of strap (``u_pad_vss_e0``), the others 34 to 52 um.
* A TopVia2 cut of a pad strap is left out where the grid already has a
  TopVia2 array within 1.51 um of its centre, since the overlapping arrays
  broke TV2.a and TV2.b.
* TopMetal fill keeps 3 um from the pad outlines, because the pads' own
  TopMetal reaches them.
* Metal2 fill uses squares of 4.58, 2.08 and 1.0 um. On the previous layout
  this raised the Metal2 fill from 0.681 to 0.977 mm2 and the global density
  from 32.3% to 35.4%.
* The ECO's ``repair_design`` uses slew and capacitance margins of 25%
  instead of 10%.

Before the run, a scratch comparison of the grid's VDD and VSS shapes within
420 um of the die edge found 88 pairs closer than 1.64 um on the TopMetal
layers on the old grid and none on the new one.

Stages
------

Placement, clock tree, global and detailed routing gave the same figures as
the last full run: no overflow, 0 routing violations, 37 antenna nets before
the ECO. The functional ECO pass took setup from -0.758 to +0.067 ns and hold
from -0.078 to +0.030 ns on the scaled extraction, and changed 394 cells; the
shift pass changed 140.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow, setup / hold
     - Typical, setup / hold
     - Fast, setup / hold
   * - ``func``
     - +0.077 / +0.038 ns
     - +4.427 / +0.045 ns
     - +6.797 / +0.016 ns
   * - ``shift``
     - met / +0.038 ns
     - met / +0.045 ns
     - met / +0.012 ns

Static IR drop is 0.12% on VDD and 0.09% on VSS. The final database has
49,676 cells and 874,084 um2 of cell area.

.. list-table::
   :header-rows: 1

   * - Check
     - Last full run
     - This run
   * - ``routing`` shorts
     - VDD to VSS on TopMetal1
     - none
   * - ``electrical``, slew at slow
     - 19 pins, worst 3.75 ns
     - 16 pins, worst 3.53 ns
   * - ``electrical``, capacitance
     - 19 outputs over 300 fF at slow, SRAM ``A_DOUT`` 76.6 fF at typical
     - none over
   * - ``electrical``, SRAM pin slew at typical
     - ``A_ADDR[3]`` 0.499 ns against 0.476
     - none over
   * - ``clocks``
     - ``sts_irq`` 0.672 ns ahead, ``hst_clk`` slew 194 ps at typical
     - unchanged
   * - ``gatesim``
     - 22 of 22
     - 12 of 22, see below
   * - ``lvs``
     - the same short
     - passes
   * - ``drc``
     - 7 rules over (TV2.a, TV2.b, TM1Fil.c, Slt.c.TM1, Slt.c.TM2, M2.j,
       M2Fil.h in 3 windows)
     - M2Fil.h in 2 windows: 22.97% at (1200, 1200) and 24.27% at
       (1200, 800) um
   * - ``rtl`` registers
     - 1,168 not matched
     - 1,182 not matched, with the same causes (``runs/rtl_registers.rst``)

The checks lock, design, size, structure, bench (16 of 16), coverage,
mutants, crossings, equiv, antenna, placement, parasitics, corners, slack,
sdc, constrained, exceptions, grid, power, ir, macros and lvs pass every item.
``routing`` fails only on its ``tool:`` row, which counts the kit's bond pad
cells as wiring above Metal5.

The 16 slews at slow sit on decoder nets (worst ``_52773_/Y``, an
``sg13g2_a221oi_1``, 3.53 ns against 2.507) whose routes the ECO's last
detailed route lengthened. The ECO now repairs with 25% margins, which
cleared every capacitance and typical-corner miss, but its own extraction
shows none of these slews, and nothing repairs after its last route.

Two gate-level runs of the final netlist, ``offsets`` seed 1 and ``oneshot``
seed 2, gave no verdict within the command's 20 minutes, and it then left
the other eight tests out. Their logs are empty, since the bench's output is
buffered. The same compiled bench, run by hand with the command's own
arguments, passed ``offsets`` seed 1 in 432 s, ``oneshot`` seed 2 in 446 s
and ``oneshot`` seed 3 in 448 s. The cause of the stall is not established.
The sign-off's own process held about 40 GB during these runs, and a fill
trial was running beside it.

Not checked
-----------

The two Metal2 windows hold SRAMs at about 40% Metal2 and standard-cell
rows at 15 to 20% per 100 um tile, by a tiled count of the final GDS. The
routed rows leave gaps too narrow for a 1 um fill square with its 0.42 um
spacing, and the fill keeps off the SRAMs, although the kit's own filler
does not. Neither way out was tried in this run.

The sign-off stopped with SIGNOFF FAIL, so ``make signoff`` did not start
the own checks. They were run afterwards with ``make own-checks`` on the same
build, and 7 of 8 pass (scan, reset, current, slew, latency, layers, pads).
The floorplan check fails on the final database::

   FAIL: utilization 60.4% (cells 897092 um2 over 1484883 um2; at most 60)

Its 60% ceiling was set for the placed database (50.2% there), and the
clock tree, timing repair, antenna diodes and the ECO add about 10 points.
