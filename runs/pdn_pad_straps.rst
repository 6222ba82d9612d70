Ring to supply pads
===================

The first power grid used ``add_pdn_ring -connect_to_pads`` on the TopMetal1
and TopMetal2 ring, first with ``-power_pads`` and ``-ground_pads`` naming the
twelve core supply pads.

What was seen
-------------

* The pads' rails had been joined by ``connect_by_abutment`` before the
  global connections existed, so they sat on nets of their own
  (``PAD-0033 ... IO_CORNER_NORTH_WEST_INST.vdd_RING, creating now``) and the
  ring met no pad of VDD or VSS at all.
* With the rails on VDD and VSS, the ring joined pads on the east and west
  sides only, and every pad there, signal pads included. ``-power_pads`` is
  deprecated (``PDN-1024``) and no longer limits the choice.
* No pad on the north or south side was joined. A pad's core-side VDD pin is
  on TopMetal2, 23.5 to 38.5 um into the pad, behind the VSS rail on TopMetal1
  at 2 to 20 um, while the ring's north and south segments are TopMetal2: no
  straight strap on one layer reaches the pin.

Fix
---

The pad rails' nets are declared ahead of the pads in ``flow/floorplan.tcl``.
``flow/pdn.tcl`` builds the ring without pad connections and then draws a 60 um
strap from each core supply pad's pin to its own ring, found from the pad's and
the ring's shapes. Where the strap would touch the other ring on that ring's
layer, it changes layer in the 8 um gap between pads and ring, with TopVia2
arrays at each change.

.. list-table::
   :header-rows: 1

   * - Pads
     - Before
     - After
   * - VDD pads joined to the ring
     - 2 of 6, with 10 signal pads
     - 6 of 6 (vias: 0 north and south, 150 east and west)
   * - VSS pads joined to the ring
     - 4 of 6, with 10 signal pads
     - 6 of 6 (150 to 240 vias each)

Unchecked: DRC of the straps and vias (no GDS yet) and the static drop, which
sign-off measures from the pads.

Straps in pieces
----------------

The first full sign-off run (``runs/signoff_full.rst``) found a VDD to VSS
short where a north VSS strap covered the end of a core VDD strap, TopVia2
cuts that overlapped the grid's own arrays (TV2.a, TV2.b) and straps too wide
to go without slits (Slt.c). Each strap is now drawn as pieces of at most
28 um that keep 3 um from every core strap, and a cut is left out next to an
existing TopVia2 array. The narrowest pad keeps 25 um of strap, and the
others 34 to 52 um. Run ``signoff-straps`` (``runs/signoff_straps.rst``)
finds no short.
