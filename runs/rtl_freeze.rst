RTL freeze
==========

The RTL is frozen at commit bbfb60d. The two changes that the runs called
for are in: the channelizer's held sample (commit 5e25df9, the -0.19 ns
path from the sample FIFO's read select into the window multiplier at
placement) and the decoder's bank select copies (commit bbfb60d, -0.584 ns
at sign-off in ``signoff-first``). From here on, an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

The outline is fixed with the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 3,096 x 3,096 um, seal ring included
   * - core
     - (356.16, 355.32) to (2,740.32, 2,740.50) um, 2,384.16 x 2,385.18 um
   * - macros
     - 12, 4.20 mm2, placed as in ``flow/floorplan.tcl``
   * - standard cells at placement
     - 44,924 cells, 746,027 um2 (50.2% of the core less the macros)
   * - standard cells in the final layout, fill left out
     - 49,554 cells, 873,002 um2

The figures come from the run ``signoff-full``, built by ``make signoff``
from commit 538231d (``runs/signoff_full.rst``).

Changes after the freeze
------------------------

Each change below has the report that calls for it.

* ``search_window_select`` and ``viterbi_branch_metric``: the window
  select's ``slot_bank`` and ``lane_select`` are packed arrays, and the
  Viterbi deltas hold only bits 6 to 1 (bit 0 of both deltas is 1 by
  construction, as each is 45 less an even number). Reason: the rtl check of
  run ``signoff-straps`` could not pair 1,182 registers, for the causes
  given in ``runs/rtl_registers.rst``. The ports and the behaviour at the
  ports stay the same, and the unit tests and the chip bench pass. The die,
  core and macro figures above do not change. The cell figures come from
  the first run after the change.

  In run ``signoff-packed`` (commit ec7edb2, ``runs/signoff_packed.rst``),
  the first after the change, the placed design has 45,030 cells and
  746,749 um2 (50.3% of the core less the macros), and the final layout
  49,588 cells and 875,368 um2, fill left out. The rtl check passes.
