Integration notes
=================

The Malambo-UNB chip is one flat layout of 3,096 by 3,096 um in IHP SG13G2,
with its 64-pad ring, bond pads and seal ring. Every hand-off view is written
from the final database of the implementation flow, so that the views and the
GDS describe the same layout.

Building the views
------------------

You build the layout with ``make final`` and the other views with
``make views`` (``make views-base`` and ``make views-clip`` build one level
each). Both start from the stages that are already built and redo a
stage only when the content of its inputs changes. ``make signoff`` builds the
same layout and then runs the full sign-off and the project's own checks on it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
     - Written by
   * - GDS with fill and seal ring
     - ``build/flow/final/malambo_chip.gds`` (copied to ``build/views/``)
     - ``make final``
     - KLayout, from the final DEF and the kit's cell, pad and SRAM layouts
   * - Database and DEF
     - ``build/flow/final/malambo_chip.odb``, ``.def``
     - ``make final``
     - OpenROAD
   * - Netlist with scan
     - ``build/views/malambo_chip.v`` (also ``build/flow/final/malambo_chip.v``)
     - ``make views``
     - ``write_verilog``, without supply pins
   * - Abstract
     - ``build/views/malambo_chip.lef``
     - ``make views``
     - ``write_abstract_lef``
   * - Timing models
     - ``build/views/malambo_chip_{slow,typ,fast}.lib``
     - ``make views``
     - ``write_timing_model``
   * - Parasitics
     - ``build/views/malambo_chip_{slow,typ,fast}.spef``
     - ``make views``
     - OpenRCX with the platform's rules
   * - Constraints
     - ``build/views/malambo_chip_func.sdc``, ``malambo_chip_shift.sdc``
     - ``make views``
     - ``write_sdc``, one session for each mode

The same views of the layout with the per-bin clip are written to
``build/views_clip/`` from ``build/clip/flow/final/``, the database that the
clip ECO makes from the signed-off one (``make clip``).

Corners
-------

Each timing model and SPEF is written in an OpenROAD session that loads only
its own corner. With several corners loaded, a model takes the slow corner's
clock-to-output at the fast corner too, which would hide hold misses in the
system that uses it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Core cells and SRAMs
     - Pads
   * - slow
     - 1.08 V, 125 C
     - 1.08 V core, 3.0 V I/O
   * - typ
     - 1.20 V, 25 C
     - 1.2 V core, 3.3 V I/O
   * - fast
     - 1.32 V, -40 C (SRAMs -55 C)
     - 1.32 V core, 3.6 V I/O

Using the views
---------------

The GDS is the layout to hand to the foundry. Its top cell is
``malambo_chip``. The seal ring sits in the cell ``malambo_chip_sealring``
and the density fill in cells named ``malambo_fill_*``, all placed in the top
cell. Fill lies on the kit's filler datatype (22) of each layer.

The netlist contains the eight scan chains that placement stitched, from
``hst_in_data[n]`` to ``hst_out_data[n]``. Use it with the kit's cell models
for gate-level simulation, and with the SPEF of the same corner for timing.

Each SDC is written with propagated clocks, one for ``func`` and one for
``shift``. The committed ``constraints/malambo.sdc`` remains the source: it
selects the functional, shift or flow mode from ``SIGNOFF_MODE`` or
``MALAMBO_MODE``. The clip level's ``func`` SDC also carries
``constraints/clip.sdc``: two cycles for setup from the search level
registers to the lane registers, with hold on the launching edge (Per-bin
clip ECO, Two-cycle level path).

The abstract and the timing models describe the chip as a block. They serve
for board-level or package-level tools that read LEF and Liberty. Note that
the pads' own timing is inside the models, so port timing is at the bond pads.

What the views leave out
------------------------

- The SRAMs, pads, bond pads and corner cells are the kit's cells: the GDS
  places them by reference, and their layouts come from the kit at stream-out.
  The netlist, SPEF and abstract treat them as cells, not as their contents.
- The SPEF of each corner comes from the platform's nominal extraction rules,
  the same at every corner. The sign-off scales that capacitance by 1.12 at
  slow and 0.88 at fast, so the views' SPEF at slow and fast is not the
  sign-off's.
- The timing models are written with the SDC's driving cells and port loads
  in place, so each input arc includes the driving cell's delay and each
  output arc the SDC's load. A system that sets its own drive and load counts
  them twice.
- The abstract marks the pad ring and core as obstructions on every layer
  that they use; it gives no room for routing over the chip.
- The netlist has no supply pins. Power intent is one supply pair for the
  core (VDD, VSS) and one for the pads (IOVDD, IOVSS); there is no UPF.
