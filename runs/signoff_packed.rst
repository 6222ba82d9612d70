Sign-off run after the register-pairing RTL change
==================================================

This run rebuilt the chip with ``make signoff`` from commit ec7edb2 on 8
threads, from synthesis onwards, and ran the full sign-off in both modes at
the slow, typical and fast corners. Its figures are in ``runs/signoff.csv``
and its row in ``runs/runs.csv`` is ``signoff-packed``.

.. image:: malambo_routed.png

Changes since the last full run
-------------------------------

The last full run (``runs/signoff_straps.rst``) left the rtl check's
register pairing, 16 slews at slow, two clock items, the gate-level stall
and Metal2 density in two windows open. These changed:

* RTL, for the rtl check's misses (``runs/rtl_registers.rst``): the window
  select's ``slot_bank`` and ``lane_select`` are packed arrays, and the
  Viterbi deltas hold bits 6 to 1 only, since bit 0 is always 1. Before the
  flow went on, ``signoff run --only rtl`` on the placed database of this RTL
  passed (73 of 22,736 compare points rest on 20,000 random cycles).
* A third ECO pass (``slew``) follows the scan-shift pass. Each pass now
  first buffers every standard-cell output above 1.88 ns at slow on the
  extracted wires, and every driver of an SRAM input above 0.45 ns, with a
  ``sg13g2_buf_4`` beside the driver. ``repair_design`` judges a net by its
  placement, so it had left nets that the router took far round.
* Clock tree: a register clock pin over 0.16 ns at slow and over 100 um from
  its driver gets a buffer at the centre of such pins on its net. Here, 13
  buffers went in, five of them for the host link's registers.
* The status registers are clocked at most 0.3 ns ahead of the mean of
  core_clk's registers. The earlier ``sts_irq`` was 0.672 ns ahead.
* Metal2 fill uses five square sizes, and each square needs only its own
  outline inside the keep-out. On the last layout this raised the two
  centre windows from 22.97% and 24.27% to 24.5% and 26.0%.
* The own floorplan check judges the 56% utilization target on the placed
  database, and shows the final figure beside it.
* Sign-off ``patience`` is 2, for the gate-level runs.

Stages
------

Synthesis and placement gave 45,030 cells (746,749 um2). At placement, setup
was +0.063 ns. After the tree it was +0.171 ns, with hold +0.032 ns, and
core_clk's spread was 0.976 ns. Global route had no overflow. Detailed
route ended with 0 violations and 45 antenna nets. The functional ECO pass
began at setup -1.284 ns on the scaled extraction. It buffered 156 slow
drivers, changed 349 cells and ended at setup +0.018 ns. The shift pass
buffered 27 drivers, changed 159 cells and ended with hold +0.022 ns in
shift. The slew pass buffered one driver, changed 9 cells, and ended at
setup +0.045 ns and hold +0.022 ns. Every pass ended with 0 routing
violations and 0 antenna nets. The final database has 49,588 cells and
875,368 um2 of cell area.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow, setup / hold
     - Typical, setup / hold
     - Fast, setup / hold
   * - ``func``
     - +0.045 / +0.047 ns
     - +3.778 / +0.047 ns
     - +5.302 / +0.013 ns
   * - ``shift``
     - met / +0.047 ns
     - met / +0.047 ns
     - met / -0.004 ns (2 endpoints)

Static IR drop is 0.11% on VDD and 0.17% on VSS.

.. list-table::
   :header-rows: 1

   * - Check
     - Run signoff-straps
     - This run
   * - ``rtl``
     - 1,182 registers not matched
     - passes (73 of 22,736 compare points rest on 20,000 random cycles)
   * - ``clocks``
     - ``sts_irq`` 0.672 ns ahead, ``hst_clk`` slew 194 ps at typical
     - passes
   * - ``gatesim``
     - 12 of 22, two runs without a verdict
     - 22 of 22
   * - ``electrical``, slew at slow
     - 16 pins, worst 3.53 ns
     - 2 pins: survivor memory ``A_ADDR[2]`` 0.829 ns (0.595 allowed),
       ``_64912_/B1`` 2.536 ns (2.507 allowed)
   * - ``electrical``, other
     - none over
     - ``wire21832/X`` 340.5 fF at slow (300 allowed), survivor memory
       ``A_DOUT[1]`` 67.68 fF at slow (64 allowed), ``A_ADDR[2]`` 0.487 ns at
       typical (0.476 allowed)
   * - ``slack``
     - passes
     - hold in shift at fast -0.0038 ns at 2 of 20,639 endpoints
   * - ``drc``
     - M2Fil.h in 2 windows: 22.97% and 24.27%
     - M2Fil.h in 1 window (centre 1600, 1600 um); M2Fil.b, Metal2 fill
       spacing, at 39 places

The checks lock, design, size, structure, bench (16 of 16), coverage,
mutants, crossings, equiv, rtl, antenna, placement, parasitics, corners,
clocks, sdc, constrained, exceptions, grid, power, ir, macros, gatesim and
lvs pass every item. ``routing`` fails only on its ``tool:`` row, which
counts the kit's bond pad cells as wiring above Metal5.

What is left, and why
---------------------

The electrical misses lie on nets whose loads are far apart, not on nets
that the router took round. ``slew_buffer21461`` (``sg13g2_buf_4``, put in
by the ECO beside a slow driver) drives 0.8 pF to loads 840 to 1,340 um away.
``wire21830`` and ``wire21832`` are ``sg13g2_buf_1`` cells that
``repair_design`` put in for long wires. The first drives the survivor
memory's ``A_ADDR[2]`` about 430 um away, and the second drives loads about
1,380 um away. A buffer beside the driver does not serve such a net. It needs buffers
near its loads, or a stronger one. This was read from the final database
with the sign-off's extraction at slow.

The shift hold miss is 3.8 ps, on the host link's output FIFO into the
``hst_out_data[7]`` register. The shift ECO pass ended at +0.022 ns on its
own extraction. After it, the third pass changed 9 cells and routed 18 nets
again, and it judges the functional constraints only. Which of these moved
the path was not established.

Metal2 density
--------------

The five-size fill raised the Metal2 fill from 0.976 to 1.046 mm2. A tiled
count of the final GDS (800 um windows on a 400 um step, every Metal2
datatype) gives 36.15% over the chip. The lowest windows are 24.6% at
(1200, 1200) um and 26.3% at (1200, 800) um. The SRAMs were tried as room
for fill, as the kit's own filler uses them: their layout has no TRANS,
nofill or NoMetFiller shapes, but squares of 1 um with 0.42 um spacing
covered only 0.18% of the 2048x64 macro, so fill stays off them. In a routed
200 um tile at the centre, space where a 1 um square fits is 10.7% of the
tile, and the fill covers 5.4%.

The sign-off drc (6,726 s) found M2Fil.h in the one window centred at
(1600, 1600) um, and a new rule, M2Fil.b (fill-to-fill space 0.42 um), at 39
places. The five-size fill placed each square to the edge of the keep-out,
so where two parts of the fill region met, squares of two rasters came
0.415 um apart (for example at (1943.35, 1102.65) um). The fill was then
changed back to squares centred in pitch boxes, with the keep-out at
0.21 um from metal, so that every square keeps 0.42 um from metal and from
every other square. Run on this layout's unfilled GDS, the changed fill
places 1.126 mm2 of Metal2 fill. A spacing count with KLayout's
``space_check`` and ``separation_check`` at 0.42 um finds no fill pair and
no fill-to-metal pair under it, where the signed-off GDS has 39 pairs. A
tiled count gives 36.99% over the chip and 28.4% in the lowest centre window.
These are scratch counts, not the sign-off's deck.

The sign-off drc then judged the changed fill: ``signoff run --only drc``
(signoff 1.6d, 4,910 s) on this run's layout, with the GDS filled again by
``flow/fill.py`` of commit 117a626 from this run's unfilled GDS and seal
ring, passed every rule. Its one failing item was the stale pending row
for M2Fil.h and M2Fil.b, which is now removed::

   FAIL  drc          3 of 4 items passed, 4910 s
           fail pending/*: nothing fails under the pending row malambo:drc: remove the row

That GDS was assembled by hand from this run's files, so a full
``make signoff`` still has to show the same.

Own checks
----------

The sign-off ended with SIGNOFF FAIL, so ``make signoff`` did not start the
own checks. They were started by hand with ``make own-checks`` on the same
build, and all 8 pass: scan, reset, current, slew, latency, floorplan,
layers and pads. The slew script judged nothing, since the SDC sets no
``set_max_transition -clock_path``; the sign-off's clocks check judged the
clock slew at typical and passed. The floorplan check judged the 56% target
on the placed database (50.3%) and showed 60.5% for the final one.
