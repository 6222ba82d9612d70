Centre slot corridor and the first clean global route
=====================================================

The first global route stopped at 20,416 overflow because the pattern memory
and the soft-bit memory stood side by side at the top of the centre slot,
which left 131 um of vertical capacity between channel 1 and channel 2. Both
memories now stand against the slot's east side, back to back: the soft-bit
memory at the top with its pins up to channel 1, the pattern memory under it
with its pins down into the slot. The slot's west part stays open from
channel to channel (377.8 um with the gap beside it, which
``scripts/check_floorplan.py`` now holds at 350 um or more).

Runs
----

Every run below is ``make grt`` or the global route script run by hand on
8 threads, from the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - WNS, slow
     - Hold, fast
   * - grt-metal2-5 (4c4ec89)
     - memories side by side at the slot's top
     - 20,416
     - -47.1 ns
     - -18.3 ns
   * - fp2-corridor-trial
     - memories stacked at the east side, previous netlist
     - 5
     - -11.6 ns
     - -0.86 ns
   * - grt-corridor (b4040c8)
     - held-sample register in the channelizer, routability placement
     - 4
     - -7.4 ns
     - -4.1 ns
   * - grt-adjust (5888dbb)
     - Metal2 and Metal3 derated by 0.35 and 0.25 instead of 0.45 and 0.35
     - 0 before repair
     - +0.064 ns after repair
     - -1.14 ns, then detailed placement failed
   * - grt-designed-tree (dad1046)
     - designed core_clk tree, placement density 0.58
     - 0
     - +0.090 ns
     - -0.040 ns

Cause of the remaining overflow and slack
-----------------------------------------

Once the corridor was open, the last overflow sat in channel 1 east, where
the survivor memory on the back of bank 4 leaves 128 um between the rows and
the decoder, bank 2's output registers and the survivor memory's pins meet::

  comment: capacity:23 usage:24 overflow:1
  bbox = (2138.4000, 2001.6000) - (2145.6000, 2008.8000) on Layer -

The router cleared its overflow by detouring nets, and the slack at global
route went with them. The worst setup path ran through a NAND4 in the
decoder whose net, 364 um between its pins, was routed with 0.71 pF::

  2    0.710   12.757    8.139   15.474 v _54141_/Y (sg13g2_nand4_1)

Releasing a tenth of Metal2's and Metal3's capacity removed the overflow
without detours. The hold misses that remained came from the stock clock
tree: its upper levels were drawn straight across the banks, which the
placement estimates allow and the router does not, so the decoder's
``decision_clk`` branch arrived 1 ns after the metric registers that feed
its scan inputs::

  0.480    0.020    0.054    1.614 ^ clkbuf_3_7_1_core_clk_core/X (sg13g2_buf_16)
  0.064    0.053    0.842    2.456 ^ clkbuf_leaf_16_core_clk_core/X (sg13g2_buf_16)

Hold repair could not close 1.1 ns and filled channel 1 east until
detailed placement failed on two of bank 2's clock buffers (DPL-0036).

Fix
---

The designed tree of ``flow/cts.tcl`` and ``flow/clock_trunk.tcl`` runs its
trunk up the west gap and the corridor, so that no tree wire crosses a bank,
and builds each region's tree from taps inside it. With the placement
density lowered from 0.65 to 0.58, the same netlist routed globally with no
overflow, and repair on the global route left setup at +0.090 ns and hold at
-0.040 ns (four scan links, fixed at the routed stage).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree (grt-adjust)
     - Designed tree (grt-designed-tree)
   * - core_clk spread at the clock tree stage
     - 1.80 ns
     - 0.91 ns
   * - registers outside the bank branches
     - 1.62 ns
     - 0.52 ns
   * - tree buffers and delay cells
     - 2,517
     - 2,202
   * - overflow after repair
     - failed in legalization
     - 0
   * - cells, cell area at global route
     - 49,086, 884,593 um2 (clock tree stage)
     - 48,372, 856,152 um2

Not checked here: the tst_mode net still had 3.4 ns of slew at its six
selects, fixed at placement in the following commit.
