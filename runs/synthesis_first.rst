First full synthesis
====================

The first synthesis of the whole chip ran on the RTL of commit 48f0bf6, in
which every unit was written, with ``flow/config.mk``: ORFS Yosys steps, flat,
the Slang front end, the ABC area script (which maps for delay) and the 11.111
ns clock. It took 44 s.

Yosys's own front end stopped on the demodulator
(``demodulator.sv:532: ERROR: Static cast with zero or negative size!``), a
legal SystemVerilog cast, so the flow reads the RTL through Slang.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - logic (combinational)
     - 27,802
   * - flops
     - 6,741
   * - clock gates (``sg13g2_slgcp_1``)
     - 127
   * - logic cells in all, buffers and ties aside
     - 34,670
   * - ABC buffers, removed at the floorplan
     - 8,069
   * - ties
     - 2
   * - pads and SRAMs
     - 64 and 12

The plan counts about 31,000 cells (33,000 in its unit budget), so synthesis
lands 12% above the plan's figure and 5% above its unit budget. Yosys reports
5.78 mm2 for the chip, of which 4.20 mm2 are SRAMs and 0.92 mm2 pads, which
leaves about 0.66 mm2 of cells with the ABC buffers.

Four lanes
----------

The RTL then set ``LANES`` to 4 (commit fd5181a), and the same settings give:

.. list-table::
   :header-rows: 1

   * - Cells
     - 6 lanes (48f0bf6)
     - 4 lanes (fd5181a)
   * - logic (combinational)
     - 27,802
     - 25,959
   * - flops
     - 6,741
     - 6,480
   * - clock gates
     - 127
     - 123
   * - logic cells, buffers and ties aside
     - 34,670
     - 32,562
   * - ABC buffers
     - 8,069
     - 7,593

The clock wrappers' cells (``sg13g2_mux2_2``, ``sg13g2_inv_2``) and the 127
clock gates survive by name, and the flops keep their RTL names with Yosys's
type suffix (``u_core.u_ring.g_bank[0].bank_output[5]$_DFF_P_``).
