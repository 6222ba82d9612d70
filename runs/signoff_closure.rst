Sign-off run for closure by class
================================

This run rebuilt the chip from the floorplan onwards (the synthesized netlist
of run signoff-packed was unchanged and reused) with the flow of commit
f0fa472 on 8 threads, and ran the full sign-off in both modes at the slow,
typical and fast corners. Its row in ``runs/runs.csv`` is
``signoff-closure`` and its figures are in ``runs/signoff.csv``. The layout
was built by ``make build/flow/final/malambo_chip.gds``, and the sign-off and
own checks ran as ``make signoff`` runs them, but with ``-j 6``: the first
sign-off of this layout was stopped by the kernel at 45 GB while the clip
ECO's placement ran beside it, and the run was started again alone.

.. image:: malambo_routed.png

Changes since run signoff-packed
--------------------------------

By class, each at the cause that run showed:

* Hold in scan shift. The ECO passes now run ``func``, ``slew``, then
  ``shift``, so that no pass after the shift pass moves a shift path, and
  each pass ends with its database timed in both modes at slow and fast on
  its own extraction (``flow/eco_report.tcl``). Hold is repaired to 0.06 ns.
  Over the recorded runs, sign-off read setup as the ECO's extraction did
  (0.000 ns apart in signoff-packed and here) and hold up to 0.039 ns worse
  (signoff-packed: +0.035 against -0.004 ns at ``hst_out_data[7]`` in
  ``shift``, +0.022 against +0.013 in ``func``; this run: +0.061 against
  +0.030 in ``shift``, +0.061 against +0.053 in ``func``).
* Slew and capacitance. Each slow or heavy driver (above 1.88 ns at its pin,
  or above 90% of its capacitance limit) gets a buffer beside it, and loads
  over 300 um away get a ``sg13g2_buf_4`` at the centre of each group, with
  repeaters every 600 um. ``repair_design`` in the ECO may not use
  ``sg13g2_buf_1``, whose wire buffers from the last pass were two of the
  four misses of signoff-packed.
* Crossing constraints. The SDC names the crossing registers by hierarchy,
  checks their counts (18 first stages, 72 and 64 FIFO word registers, 24
  sample hold bits) and stops on any other path between clocks. In CI,
  ``make sdc-check`` plants a register on ``hst_clk`` in front of one on
  ``core_clk`` and sees the SDC stop.
* Clock slew. The SDC holds clock paths to 0.6 ns, and the own slew check
  judges all 11,661 clock pins at each corner and mode, and fails on an SDC
  without the limit.
* Utilization. The floorplan check judges the 56% target on the final
  layout, with the die goal, and shows the placed figure.

Stages
------

Placement and the tree repeated those of signoff-packed. The functional ECO
pass began at setup -1.284 ns, buffered 187 drivers (137 load groups, 90
repeaters), changed 792 cells and routed 1,349 nets. It ended at setup
-0.869 ns at ``g_bank[2].bank_wen``, which the slew pass, repairing setup to
0.05 ns, brought to +0.010 ns (27 drivers, 135 cells). The shift pass
buffered 2 drivers and changed 117 cells. Each pass ended with 0 routing
violations and 0 antenna nets. The last pass's own extraction gave, in both
modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at slow
     - Hold at slow
     - Hold at fast
   * - ``func``
     - +0.0116 ns
     - +0.0794 ns
     - +0.0605 ns
   * - ``shift``
     - +3.3193 ns
     - +0.0794 ns
     - +0.0605 ns

The final database has 50,119 cells and 885,255 um2 of cell area.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - ``func``, slow
     - +0.0116 ns, ``u_viterbi.cycle[0]`` to bank 0's ``metric_out[384]``
     - +0.0794 ns, bank 3's ``bank_wdata[37]`` to ``u_channelizer.column[207]``
   * - ``func``, typical
     - +3.772 ns, ``sts_busy`` register to its pad
     - +0.092 ns, ``buffer_data_q[16]`` to the FFT work buffer
   * - ``func``, fast
     - +5.297 ns, ``sts_busy`` register to its pad
     - +0.053 ns, candidate entry 2's ``freq_i[7]`` to
       ``u_demod.frame_freq_i[7]``
   * - ``shift``, slow
     - +3.319 ns, ``rst_n`` to ``g_slot[5].value[1]``
     - +0.079 ns, as in ``func``
   * - ``shift``, typical
     - +6.577 ns
     - +0.092 ns
   * - ``shift``, fast
     - +8.403 ns
     - +0.030 ns, bank 4's ``bank_wdata[61]`` to ``hst_out_data[1]``

Before and after, for the items that signoff-packed left open:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-packed
     - signoff-closure
   * - hold in ``shift`` at fast
     - -0.0038 ns, 2 endpoints
     - +0.030 ns
   * - survivor memory ``A_ADDR[2]`` slew at slow
     - 0.829 ns (limit 0.595)
     - 0.138 ns, from a ``sg13g2_buf_8``
   * - ``_64912_/B1`` slew at slow
     - 2.536 ns (limit 2.507)
     - 0.079 ns, from a ``sg13g2_buf_4`` near it
   * - ``wire21832`` capacitance at slow
     - 340.5 fF (limit 300)
     - that ``sg13g2_buf_1`` is no longer made
   * - survivor memory ``A_DOUT[1]`` capacitance
     - 67.68 fF (limit 64)
     - 67.32 fF
   * - slews over at slow, other pins
     - none
     - 5, at the inputs of the ECO's own long-wire buffers (worst
       ``slew_buffer21691/A`` 3.143 ns)
   * - utilization
     - 50.3% placed, row open
     - 61.1% final (target at least 56%), 50.3% placed
   * - clock slew at slow
     - not judged
     - 0.531 ns worst, at the ``core_clk`` pad (limit 0.6)

IR drop (0.11% on VDD, 0.18% on VSS), clocks, crossings, gate-level
simulation (22 of 22), mutants, equivalence, DRC (with the fill of 117a626,
in a full run for the first time), LVS, antenna, grid and power passed. The
own checks passed 8 of 8.

What failed
-----------

``electrical`` fails on the 5 slews and 2 capacitances above. The slow pins
are the inputs of buffers that the ECO placed itself, at the far end of long
wires. The ECO judged each net by the slew at its driver's pin, about 1 ns,
while the far end was 2.6 to 3.1 ns. It also did not consider SRAM outputs,
and ``A_DOUT[1]`` and ``[32]`` of the survivor memory stay over 64 fF. Commit
755375a judges each net by its slowest load and buffers SRAM outputs above
90% of their limit. A fourth pass with it on this run's layout left no slew
or capacitance over on its own extraction, at setup +0.042 ns and hold
+0.055 ns. It has not yet run through sign-off.

``rtl`` fails on 1,385 of 6,520 registers, first the output FIFO's words and
the packet engine's send registers, with 22 RTL registers and the input
FIFO's top Gray bits left without a partner. The synthesized netlist is the
one whose final layout passed ``rtl`` in signoff-packed, and ``equiv`` passes
here between this final netlist and it. ``signoff run --only rtl`` on the
same final database, netlist and RTL, with nothing else running, then passed
7 of 7 items (73 of 22,736 compare points rest on 20,000 random cycles). The
check thus gives two verdicts on the same files, so the item is listed as a
``tool:`` row, with that separate run standing in.

``routing`` stays open on its ``tool:`` row: the check counts the kit's bond
pad cells as wiring above Metal5.

Two trials before this run failed. With loads over 200 um away buffered by a
``sg13g2_buf_8`` while the weak driver kept the long wire, a slew pass on
signoff-packed's layout ended at setup -2.772 ns (a ``sg13g2_buf_1`` on
0.843 pF). With drivers above 75% of their capacitance limit, the functional
pass took 306 drivers and its global route of 1,775 nets had not ended after
30 minutes, so it was stopped.
