Scan links between clock domains
================================

The first placement with stitched chains ended at a worst setup slack of
-7.459 ns (TNS -14.519 ns), where the run without chains had met timing.

What was seen
-------------

The worst endpoints were scan data pins, not functional paths::

  u_core.u_search.u_candidate_list.g_history[4].score[11]$_DFF_P_/SCD   10.67   18.13   -7.46 (VIOLATED)
  u_core.u_viterbi.decision_word[30]$_DFF_P_/SCD                        10.74   17.54   -6.80 (VIOLATED)
  u_core.u_host_link.u_in_fifo.g_entry[2].u_gate.u_cell/SCE             10.89   10.90    0.00 (VIOLATED)

Three causes showed in the paths:

* The SDC had been read before stitching, so its crossing queries had not
  seen the scan links that pass from one functional clock to another. They were
  timed as synchronous paths between unrelated clocks (-17 ns at first).
* Chains 6 and 7 did not start at their pad registers. The timing-driven
  placer had buffered the scan-in nets (``place19518``), so the search for the
  register that the pad feeds found none, and a core flop took the scan input
  from ``hst_in_data[7]``, whose 16 ns host input delay cannot fit a core
  period.
* The scan enable, timed on the 11.111 ns flow clock, reached the host FIFO's
  clock gates after 10.9 ns through a tree that spans the die.

Fix
---

* Global placement and stitching run in one session
  (``flow/global_place.tcl``) and repair in a second one that reads the SDC
  afresh (``flow/place.tcl``).
* The search for a chain's pad register follows buffers, and a chain without
  one stops the flow.
* The crossing bound covers every pair of clocks that has paths, at the
  smaller of the two periods, so the scan links between domains get it in flow
  mode. Shift mode, which sign-off judges, has no such exceptions.
* Flow mode keeps the scan enable's hold check only; shift mode times its
  setup at 50 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns, ideal clocks)
   * - chains, SDC read before stitching
     - -7.459
     - -14.519
     - -0.290
   * - chains, SDC read after stitching
     - -0.020
     - -0.070
     - -0.286
