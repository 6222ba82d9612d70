RTL comparison of the signed-off netlist
========================================

The full sign-off run of commit 538231d (``runs/signoff_full.rst``) failed the
``rtl`` check on its register item. Outputs, clocks, resets and macro inputs
were proved equal to the RTL, and ``equiv`` proved the final netlist equal to
the synthesized one, so every difference lies between the RTL and the
synthesized netlist. The check printed::

   registers: fail  1168 of 6564 registers' next states differ from the RTL:
     u_core.u_search.u_window_select.lane_select[1][4],
     u_core.u_search.u_window_select.samples[10] ... and 1163 more
   note: 8 registers of the RTL have no partner: u_core.u_viterbi.delta_upper[21],
     u_core.u_viterbi.delta_upper[7], u_core.u_viterbi.delta_upper[14],
     u_core.u_viterbi.delta_upper[0], u_core.u_viterbi.delta_lower[14] and 3 more

Its list of unproved points sorts them as follows.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Verdict
     - Cause
   * - ``u_window_select.lane_select[1][4]``, ``samples[10]`` to ``[19]``
     - 11
     - differs
     - wrong pairing by name after synthesis widened the array
   * - Viterbi ``metric_out`` of both banks, ``decision_word[56]`` to ``[63]``
     - 1,157
     - unmatched
     - bit 0 of the eight branch deltas, constant in the netlist
   * - search lane ``burst_sum_i`` and ``pair_i``, Viterbi ``metric_out``,
       channelizer, demodulator, ``cand_offset_base``
     - 224
     - undecided
     - adders and multipliers that synthesis restructured

Neither cause is a defect of the netlist. Because the check stops at the first
difference, the 64 random runs that would settle the undecided registers were
not run.

Window select
-------------

``lane_select`` (4 words of 6 bits) and ``slot_bank`` (2 words of 3 bits) are
unpacked arrays, so Yosys maps them as memories. In synthesis,
``memory_share`` and ``opt_mem_widen`` pack them into wider words before
``memory_map`` names the flip-flops. As a result, the netlist flip-flop
``lane_select[w][b]`` holds RTL bit ``lane_select[2w + b/6][b%6]`` and
``slot_bank[0][b]`` holds ``slot_bank[b/3][b%3]``. The check reads the RTL
without widening. It pairs registers by name first, and then takes
``lane_select[1][0]`` to ``[1][5]`` of the netlist (lane 2) for lane 1. Lanes 1
and 2 differ only where a bin falls off the 48-bin edge for one of them and not
the other, so bits 0 to 3 and 5 prove equal by coincidence. Bit 4 differs at
``read_bank`` 7 and ``read_bin`` 4 (bin 46). Lane 1's samples are then compared
against the wrong select bits.

Two checks were made on the flattened final netlist, evaluating each flip-flop's
functional D input with ``tst_scan_en`` at 0:

* All 128 values of ``read_bank`` and ``read_bin`` were applied to all 24
  ``lane_select`` flip-flops. Paired by name, ``lane_select[1][4]`` differs only
  at (7, 4). Paired by word, none differs.
* Paired by word, the 40 ``samples`` bits were compared with the RTL's
  ``lane_bin`` in 3,000 random states (bank outputs, ``slot_bank``,
  ``lane_select``), and none differs.

Viterbi branch deltas
---------------------

``delta_lower`` is 45 minus twice the codeword cost, and ``delta_upper`` is its
negative, so bit 0 of every delta is 1 at every load. The registers have no
reset, so synthesis replaced the eight bit-0 flip-flops with a constant 1. The
check keeps them in the RTL as free registers, so every ACS result that reads a
delta is marked unmatched ("differs, but only through registers with no
partner"). A 0 in bit 0 is possible only from power-up until the first forward
cycle of the first frame. The branch stage loads in that cycle, and its old
value is masked then because ``prologue`` selects the start metric and
``step`` 0 holds ``decision`` at 0.

The ACS next states of the netlist (all eight decisions, and the ``metric_out``
D inputs of both banks, which every write group shares) were compared with the
RTL's equations. The branch registers were loaded from random soft bits.
``cycle_hot[0]`` resets to 1, so synthesis built it from a reset flip-flop
between inverters, and its flip-flop was set to the complement.

.. list-table::
   :header-rows: 1

   * - States
     - Trials
     - Differing bits or trials
   * - reachable, random
     - 300
     - 0 bits
   * - compare on the sign boundary, bit 0 = 1
     - 100
     - 0 bits
   * - compare on the sign boundary, RTL bit 0 cleared
     - 100
     - 100 trials, the decision bit only

On the boundary the two sums are equal, so a cleared bit 0 flips the decision
but never changes a path metric. The checker's metric differences come from its
free branch registers, which need not satisfy the relation between the delta
and the two costs.

Fix
---

The RTL is frozen, so nothing was changed. Either of the following should let
the check pair every register. Neither has been run through ``signoff``.

* Edit the RTL and rebuild from synthesis. In ``rtl/search_window_select.sv``,
  declare ``logic [SLOTS-1:0][2:0] slot_bank;`` and
  ``logic [LANES-1:0][5:0] lane_select;`` as packed arrays. A trial synthesis
  of the module then gives flip-flops ``lane_select[0]`` to ``[23]`` and
  ``slot_bank[0]`` to ``[5]``, with no memory, and the names match both tools.
  In ``rtl/viterbi_branch_metric.sv``, register only bits 6 to 1 of each delta
  and drive bit 0 as a constant 1. The port list stays the same.
* Leave the database as it is, and add a ``[[retimed]]`` entry for
  ``u_core.u_search.u_window_select.lane_select*`` and
  ``u_core.u_viterbi.delta_*`` to ``signoff/malambo.toml``. This stops the
  pairing by name and excuses unmatched points, and what they feed then rests
  on the random runs. Note that the entry is meant for registers that
  synthesis moved, and neither group was moved.

Not checked
-----------

* The comparisons above cover the cones named. They evaluate the netlist's D
  inputs and do not prove them. The clock-gate enables are covered by the
  check's own ``clocks`` item, which passed.
* The 224 undecided registers were not examined. The check will judge them
  on its random runs once no register differs.
* The merged Viterbi cost bits (for example ``delta_lower`` bit 1, built from
  ``delta_upper`` bit 8) were accepted by the check and were not reviewed
  further.
