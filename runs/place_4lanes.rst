Placement at four lanes
=======================

This run placed the whole chip from the RTL of commit fd5181a (``LANES`` = 4)
with the flow of commit c35a68f: ``make place`` from a clean build folder, on
8 threads. Timing is the flow mode of ``constraints/malambo.sdc`` (functional
clocks and crossings, scan enable free) with ideal clocks, slow and fast
corners loaded, 5% derates, 0.33 ns setup and 0.05 ns hold uncertainty and
placement wire estimates.

.. image:: malambo_placed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - worst setup slack, slow corner
     - -0.188 ns
     - -0.56 ns or better
   * - total negative slack, slow corner
     - -0.339 ns (7 endpoints)
     -
   * - worst hold slack, fast corner (ideal clocks)
     - -0.286 ns
     - repaired after the tree
   * - standard cells placed
     - 45,656 (753,622 um2)
     -
   * - utilization (cells over core less macros)
     - 50.8%
     - 56%
   * - density of channel 1, channel 2, centre slot
     - 57.5%, 55.9%, 55.0%
     - plan 63, 54, 65
   * - scan chains
     - 8 of 842 or 843 flops
     - 8

Named paths
-----------

.. list-table::
   :header-rows: 1

   * - Path
     - From, to
     - Slack at slow
   * - bank read
     - ``g_bank[2].u_bank.g_2048x64.u_macro`` to ``g_bank[2].bank_output[43]``
     - 0.979 ns (9.468 ns arrival)
   * - bank and bin select
     - ``g_bank[2].bank_output[53]`` to ``u_window_select.samples[3]``
     - 6.714 ns
   * - Viterbi ACS
     - ``g_bank[0].u_bank.metric_out[142]`` to ``g_bank[0].u_bank.metric_out[473]``
     - 2.593 ns

Worst paths
-----------

Both misses lie in the RTL's stage contents, not in the floorplan:

* ``u_channelizer.u_fifo.read_pointer[0]`` to
  ``u_butterfly.u_multiplier_q.partial_low[23]``, -0.188 ns. The sample FIFO's
  read pointer selects the word (2.4 ns of select and buffers) that feeds the
  butterfly multiplier's partial products in the same cycle. A register on the
  FIFO's read data ahead of the multiplier removes it.
* ``u_viterbi.read_bank`` to ``g_bank[1].u_bank.metric_out[214]``, -0.021 ns.
  The one bank-select register of the 16:1 metric read mux drives 640 mux
  bits; repair leaves a chain of ten buffers (4.3 ns) ahead of the add,
  compare and select. A copy of ``read_bank`` for each ACS unit, kept apart in
  synthesis, shortens it.

Hold misses at the fast corner are the SRAMs' input hold (0.365 ns at
``u_work_buffer`` A_DIN against a register driving it directly); they wait for
the clock tree and hold repair.

What failed or was not checked
------------------------------

* ``make check-floorplan`` fails on utilization: 50.8% against 56 +- 4. At four
  lanes the cells are 6% fewer than at six, for which the outline was sized;
  the tree and hold repair add 7 to 10 points. The outline stays at the plan's
  2,384 um until RTL freeze, when the core height can be set from the measured
  area (the bank grid fixes the width).
* Congestion is not measured yet (no global route), nor DRC, IR drop or the
  crossings and equivalence checks, which need the routed database.

Floorplan check on a bad copy
-----------------------------

A copy of the placed database with bank 2 turned to MX (``setOrient MX`` in a
scratch session, written to a file outside the build folder) makes
``scripts/check_floorplan.py`` exit 1 with, among nine failures::

  FAIL: bank 2 in row A, column 2 (1955.12, 1487.10)
  FAIL: bank 2 is MX (plan R0)
  FAIL: bank 2 turns its pins to channel 1
  FAIL: no cell in a macro halo (2647 found: ...)
