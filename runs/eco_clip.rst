Clip ECO, first build
=====================

This record covers the first build of the per-bin clip ECO (``make clip``)
on the layout of run signoff-closure, with the scripts of commit a621e48. The
build had not ended when this record was written, and the ECO has no
sign-off run yet.

Patched copy and netlist patch
------------------------------

``eco/apply.sh`` applied both patches. On the copy, the unit tests pass
(search 707 checks, packet 686, the other units unchanged), and
``signoff run signoff/malambo_eco.toml --only lock,design,bench`` passes 17
of 17 items, among them the ``clip`` run. The synthesized copy has 6,644
registers against the frozen netlist's 6,636. ``eco/netlist_patch.py`` listed:

.. code-block:: text

   netlist_patch: 6644 registers, 8 new: clip_level[0..3], search_clip_level[0..3]
   netlist_patch: 8 registers, 0 cone gates, 4 instances with 464 gates, 40 cuts

The new registers need no gates of their own: each takes its data straight
from a register that the database has (``g_slot[9].value`` and
``clip_level``), its clock from its clock gate's tree and its reset from the
reset bypass.

Insertion
---------

``eco/clip.tcl`` cut the 40 lane input registers, which keep their scan
links, added the 464 clip gates at the centre of each lane's input registers
and loads, added the 8 registers as scan flops and stitched them in two groups
ahead of ``g_slot[10].value[7]`` and ``srch_bank_en[4]``. Detailed routing of
the 534 touched nets began at 2,070 violations and ended at 0, and 3 antenna
diodes went in. Against the signed-off database:

.. list-table::
   :header-rows: 1

   * - Figure
     - After insertion
     - Bound
   * - cells added
     - 475
     -
   * - cells removed, resized, moved
     - 0, 0, 0
     -
   * - changed instances
     - 475 (0.87% of 54,292 with antenna diodes)
     - under 2%

Timing after insertion
----------------------

The first timing pass read setup at -3.559 ns on its extraction. The worst
path runs from ``search_clip_level[1]``, placed beside the packet engine's
``clip_level`` and driving 29 clip inputs in four lanes on 0.509 pF (3.2 ns
slew, 2.46 ns from clock to output), through lane 3's clip (3.5 ns) and the
Booth rows to ``pair_q[10]``. The plan's review (E2, E3) asked for the copy at
the lanes and buffers on the level's fanout. ``eco/clip.tcl`` places each new
register beside its data source instead, and leaves the fanout to the timing
pass, which buffered the four level registers among 47 drivers. That pass's
detailed route began at 4,539 violations.

Next
----

Place the sequencer's copy of the level at the centre of the four lanes,
buffer its fanout in the insertion, and let the timing passes, finish, change
count and ``signoff/malambo_eco.toml`` run to the end.

Release build on run release-1.0's layout (stopped)
----------------------------------------------------

With the scripts of commit 77662cc, ``make clip`` rebuilt the patched copy
and its synthesis and inserted the clip into run release-1.0's final
database: 40 lane input registers cut, 464 clip gates (116 per lane, each
lane's gates started at one point), 8 level registers at the centre of the
lanes and 16 ``sg13g2_buf_4`` level buffers, 488 cells added and 549 nets to
route. Legalizing the new cells (every other cell locked) moved them by
15,536 um in all, 93.8 um at most, and added 27,243 um (1%) of HPWL.

Detailed routing of the touched nets did not converge. Its violations after
each iteration:

.. list-table::
   :header-rows: 1

   * - Build
     - Base layout
     - Violations by iteration
   * - first (a621e48)
     - signoff-closure
     - 2,070 at the start, 0 at the end
   * - level registers at the lanes (0822dce)
     - signoff-closure
     - 6,315, 2,493, 2,283, 703, 205, 144, 87, 70, 46, 40, 17, 15, 9, 9;
       the 14th iteration had not ended when the session stopped it
   * - release (77662cc)
     - release-1.0
     - 16,827, 8,016, 7,444, 4,919, 3,593, 2,773, 2,190, 2,028, 1,492,
       1,262; stopped in the 10th iteration after about two hours, at 1,209

The run was stopped as not converging. It wrote no DRC report, so the
violations' kinds and places are not known. What differs between the
builds: the second and third place the 8 level registers at the centre of
the lanes, where each register's clock, reset and scan nets join the
nearest net of the same signal with fewer than 8 loads (a clock leaf there,
whose wires are destroyed and routed again), and put a level buffer in the
middle of each lane's clip gates; the third starts from release-1.0's
layout instead of signoff-closure's. Next: run the
insertion to global route, read its congestion report and a first
detailed-route iteration's DRC report by layer and place, and spread each
lane's gates by bit (each bit's gates at the centre of that bit's register
and loads) before routing in detail again.

Two probes then ran the same insertion with detailed routing cut to its
first two iterations, on 7 threads each, to read the router's DRC report
(scratch copies of ``eco/clip.tcl``, not committed): one as committed, and
one that, before legalizing, moves each lane's gates for 20 rounds to the
mean place of the other pins on the clip's own nets (its cut sample inputs,
its clipped outputs and its internal nets).

.. list-table::
   :header-rows: 1

   * - Probe
     - Legalized HPWL
     - Violations, iterations 0 and 1
     - After iteration 1, by kind
     - By layer
   * - as committed
     - 3,396,329 um
     - 16,827, 8,016
     - 6,410 shorts, 1,604 metal spacing, 2 cut shorts
     - Metal2 5,907, Metal3 1,114, Metal4 774, Metal5 219
   * - gates spread along their nets
     - 3,390,832 um
     - 14,158, 6,722
     - 5,437 shorts, 1,283 metal spacing
     - Metal2 4,889, Metal3 870, Metal4 748, Metal5 214

In both, the violations lie in the lanes' region: 100 um bins from
(1200, 1400) to (1600, 1700) hold most of them, the largest (1300-1400,
1500-1600) with about 1,900. VDD and VSS are the nets most often named
(together 1,022 times in the first probe and 892 in the second), then single
signal nets with up to 95. So the new
gates and nets do not fit the routing room left among the lanes' cells:
Metal2 is where most shorts lie, at the cells' pins. Spreading the gates
along their nets lowered the count by about a sixth, which is not enough.
Next: judge the insertion at global route with the lanes' region's
capacity in view (the incremental global route wrote no congestion
report), and place the clips where the rows have room, for example in the
free sites next to the lane input registers away from the Booth rows, or
with the level buffers and registers outside the lanes' centre.

The ECO level therefore has no sign-off run, no change count on a final
database and no views.

Routing probes on the rebuilt layout
------------------------------------

The machine was replaced, so ``make final`` rebuilt release-1.0's layout
from the committed files (3444c0d's flow; the routed wire length,
3,827,066 um, is release-1.0's). Four probes then ran the insertion with
detailed routing cut after its first iterations (scratch copies of
``eco/clip.tcl``, 6 threads each, not committed). All four start each
lane's gates at the lane's point as before and then spread the new cells by
global placement alone (``global_placement -skip_initial_place``, every
other cell locked), before legalizing them:

.. list-table::
   :header-rows: 1

   * - Probe
     - Start database
     - Settings
     - Legalization (total, largest move)
     - Violations after each iteration
   * - spread
     - detailed route, before the timing ECO
     - density 0.7, no layer adjustments
     - 2,780 um, 50.2 um
     - 11,087, 5,453, 4,671
   * - keep-out
     - detailed route, before the timing ECO
     - density 0.7, the flow's layer adjustments, keep-out box
     - 3,011 um, 107.2 um
     - 3,088, 1,993, 2,033
   * - padding 1
     - final
     - as keep-out, one free site each side at legalization
     - 4,382 um, 86.3 um
     - 5,200, 2,863 (stopped)
   * - padding 2
     - final
     - as keep-out, density 0.6, two free sites each side
     - 4,638 um, 112.7 um
     - 3,509, 1,566, 1,548, 125

What the reports showed:

- spread: 3,658 of 4,671 violations on Metal2, 2,815 of them shorts; the
  100 um bins with most lie between x 1,350 and 1,500 um and y 1,400 and
  1,600 um, beside the pattern memory's corner (the macro spans x 1,523 to
  1,940 um and y 1,474 to 1,665 um, pins on its south edge), where its read
  data turns toward the lanes. Global placement had put 124 of the new
  cells there, since few cells stand there: the room is taken by wires, not
  cells.
- keep-out: with no new cell in x 1,380 to 1,530 um and y 1,380 to
  1,620 um, the first iteration fell to 3,088; the rest lie on the new nets
  themselves (``samples[11]_raw`` 106 times, lane 1's clip nets next),
  1,967 of 2,033 on Metal2, where the new cells had been legalized into
  one-site gaps between locked cells.
- padding 2: with two free sites on each side of each new cell and a lower
  density, 125 violations were left after the fourth iteration, 108 on
  Metal2 in the bins at x 1,300 to 1,400 um, y 1,400 to 1,500 um.

The layer adjustments are those of ``flow/grt.tcl``; the clip session had
none, so its incremental global route counted more room on Metal2 and
Metal3 than the detailed router finds. ``eco/clip.tcl`` now sets them, and
places the new cells as the padding 2 probe did.

Builds on the rebuilt layout
----------------------------

Three builds of ``make clip`` followed on run release-1.0's rebuilt final
database, each with the commit named; the first two are kept here for their
timing, which sent the next one in a new direction.

.. list-table::
   :header-rows: 1

   * - Build
     - Insertion
     - Detailed route of the insertion
     - Timing passes
     - Func setup at slow after the passes
   * - 2f59efe
     - 488 cells as in the padding 2 probe; 512 added with the passes'
       buffers, 6 resized, none moved (``signoff run --only frozen`` on its
       final database: frozen passes, 1,101 nets rerouted)
     - 3,509, 1,566, 1,548, 125, 10, 0; then 2 antenna diodes and 120 to 0
     - slew (from -2.044 ns), then shift
     - -0.313 ns, ``search_clip_level[0]`` to lane 0 ``pair_q[12]``; a
       functional pass added after the slew pass stopped in
       ``repair_timing`` (RSZ-0074, a net with a partial global route)
   * - fbefe13
     - as 2f59efe, with the four registers that feed the clips held at the
       lanes' centre through global placement (in 2f59efe they had moved
       toward the packet engine, x 1,436 to 1,539 um, and their level
       buffers south of the lanes)
     - 3,619, 1,448, 1,372, 33, 0
     - func (from -2.238 ns; 137 cells added, resized or moved), slew
       (-1.093 ns), shift
     - -0.850 ns, ``search_clip_level[2]`` to lane 0 ``pair_q[12]``
   * - 0382778
     - the clip mapped on its own (below): 296 cells, 24 of them fanout
       buffers
     - see the release build below
     - func, slew, shift
     - see below

In both worst paths the level register drives its four level buffers over
0.22 to 0.26 pF, and the clip's own gates take 3.4 to 3.6 ns at slow in 11
stages, where the lane's Booth rows and accumulator take the remaining
6 ns; the same path from the lane input register had +3.052 ns before the
ECO (review finding E2). The flat synthesis's script maps each clip into
116 cells and 11 levels of logic (45 two-input NANDs among them). Mapped on
its own by Yosys's default ABC script, the clip is 62 cells (10
``sg13g2_mux2_1``) and 5 levels, so ``make clip`` now maps it so
(``build/clip/flow/synth/clip_module.v``) and ``eco/netlist_patch.py`` takes
that body in place of the patched netlist's. Its level and sample inputs
then have 9 to 11 loads in a lane, so the insertion splits every clip net
over 8 loads behind ``sg13g2_buf_2``.

Release build (0382778)
-----------------------

``make clip`` with the clip mapped on its own, on run release-1.0's
rebuilt final database (the base layout rebuilt on a new machine from the
committed files: 54,378 standard cells and 3,827,066 um of wire, as in
release-1.0):

- Netlist patch: 8 new registers, 4 clips of 62 gates (248), 40 cuts.
- Insertion: 296 cells added (248 clip gates, 8 scan flops, 16 level
  buffers, 24 fanout buffers on the clip nets with 9 to 11 loads), 357 nets
  routed; legalization moved new cells by 112.7 um at most, to a legalized
  HPWL of 3,382,232 um. Detailed route: 2,983, 1,216, 1,228, 97, 1, 1, 0
  violations; no antenna repair was needed.
- Functional pass: setup -1.039 ns at slow before; 13 cells added, resized
  or moved, 47 nets routed again (673 to 0 violations); -0.078 ns after.
- Slew pass: 2 cells, 16 nets (148 to 0 violations); the shift pass
  changed nothing.

Changed instances against the signed-off database, by ``make clip-count``
(fillers and fill left out):

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Goal in ``signoff/malambo_eco.toml``
   * - added
     - 304
     - 750 at most
   * - removed
     - 0
     - 80 at most
   * - resized
     - 2 (``_37847_``, ``place16379``)
     - 80 at most
   * - moved
     - 0
     - 80 at most
   * - all
     - 306, 0.56% of 54,378
     - under 2% (1,088)

Timing on the flow's own extraction, before (run release-1.0's final
database) and after (the ECO's last pass):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - func setup at slow
     - +0.0214 ns (Viterbi ``cycle[0]`` to ``metric_out[384]``)
     - -0.0991 ns (``search_clip_level[1]`` through lane 0's clip to
       ``pair_q[12]``)
   * - func hold at slow, fast
     - +0.0850, +0.0601 ns
     - +0.0827, +0.0604 ns
   * - shift setup at slow
     - +3.3378 ns
     - +3.1774 ns
   * - shift hold at fast
     - +0.0601 ns
     - +0.0604 ns

The worst path: the level register drives its four level buffers over
0.166 pF (0.805 ns), and the clip's five stages take 2.85 ns at slow, two
``sg13g2_o21ai_1`` among them on 45 to 50 fF of wire (0.70 and 0.75 ns);
the Booth rows and the accumulator take the rest. The passes' estimates
gave +0.073 ns after repair; the routes through the lanes came out longer.
This miss is a row of ``signoff/pending``.

Own checks on the release build
-------------------------------

``scripts/own/run_all.sh`` on the release build's final database, with the
extraction of run release-1.0-eco and the IR results of its second part
(``runs/release_1_0.rst``): 6 of 8 passed (reset states, current density,
clock slew, SRAM clock latency, signal layers, pad table), and 2 failed:

- scan shift: chain 4, from ``hst_in_data[4]`` to ``hst_out_data[4]``, is
  broken (the other seven shift through all their flops, chain 3 through
  822 with the 8 new registers);
- floorplan: 5 scan inputs do not come from a flop or a scan-in pad
  (``g_lane[0].burst_sum_q[6]`` among them), and 13 chains end at the
  ``hst_out_data`` registers; utilization 61.5% final, 50.3% placed,
  channel 1 72.9%, channel 2 66.3%, centre slot 64.0%, all under 75%.

Both have one cause. A trace of every scan input's driver through buffers
and delay cells found 5 on clip outputs: 4 behind hold delay cells
(``sg13g2_dlygate4sd3_1``, such as ``hold22051``, which also drives lane
3's ``previous[7]``) and 1 behind a fanout buffer shared with functional
loads. The insertion kept a scan link on the lane input register only
where the scan input hung on the register's net or behind one buffer that
drove it alone, so these 5 took the clipped value, which differs from the
register's whenever shifted data sets a level. Commit 20bf409 keeps every
link (40 of 40 in a trial of the insertion, no scan input on a clip
output), and commit 8033e0d holds every new register at its first place
through global placement (the clock slew finding of run release-1.0-eco).
The release build's layout therefore has a broken chain and is not the
one to sign off.

Build with both fixes (8033e0d)
-------------------------------

``make clip`` with commit 8033e0d, in a build folder of its own beside the
second part of run release-1.0-eco: the insertion kept all 40 scan links,
added 296 cells and routed 360 nets (3,116 violations after the first
iteration, against 2,983 in the release build; 0 after the eleventh), and
one antenna round routed again from 182 to 0. The functional pass then began at setup -0.666 ns at slow (the
release build's began at -1.039 ns) and stopped in ``repair_timing`` with
RSZ-0074: the global route that it read for net ``_04576_`` (driver
``_37801_/Y``, in lane 0) reached 1 of its 6 pins. The same error stopped
the functional pass that followed the slew pass in build 2f59efe. The net
is one of the base layout's, untouched by the insertion: its pins and its
21 stored guides are the same in the base's route and final databases and
in the insertion's, and the guides span all 7 pins (x 1,188.0 to
1,238.4 um, y 1,504.8 to 1,576.8 um), so why the resizer's reading of them
reaches one pin is not found. One of its loads, ``place16379``, is the
buffer that the release build's passes resized. So this build has no final
database.

Timing passes past RSZ-0074
---------------------------

``repair_timing`` builds a net's buffer tree from the global route that the
session holds. A timing pass loads the routed database and starts an
incremental global route, which routes only the nets that the pass changes,
so a net that repair reaches without having changed it has no route to
follow. Repair then stops with RSZ-0074 on a net with one load in its
driver's grid cell (``_04576_``: 1 of 6 pins found), or gives up on the net
with RSZ-0075, as it did on every clip gate it tried to buffer.
``eco/pass.tcl`` runs ``flow/eco.tcl`` for the clip level's three passes
with one change: a net that stops repair with RSZ-0074 is marked dont_touch
for that repair, and repair runs again; a repair that then stops on a pin
swap on such a net (ODB-0372) runs again without pin swaps. The base level's
passes are unchanged. Two other ways were tried and dropped: running repair
on Steiner trees from the start (by the placement source in place of the
detailed-routing source that ``repair_timing`` picks) reached +0.104 ns in
the functional pass's estimate and -0.486 ns once routed, and switching to
it only after RSZ-0074 (commit 06550fc) stopped on the same net again.

Clock of the new registers
--------------------------

The clock slew that run release-1.0-eco found (311.54 ps at typical at the
packet engine's ``clip_level`` registers) is reproduced to the picosecond by
an STA of that layout with the typical Liberty. Holding the registers at
their first place (commit 8033e0d) did not cure it: in that build the same
registers had 465 ps, since the insertion had joined each new clock pin to
the nearest net of the clock's tree with room, and for these four that was
the clock gate's own output (``u_core.u_packet.config_clk``, an
``sg13g2_slgcp_1`` driving the root buffer). The sequencer's
``search_clip_level[0]`` hung on a leaf 800 um away (163 ps). Commit 17a039e
gives the sequencer's four registers a leaf buffer of their own at their
centre (``sg13g2_buf_16``, as the tree's own leaves, driven from the net one
level above the leaves), and joins each of the packet engine's to the leaf
with room whose loads lie nearest (91 to 121 um from their centre), since
the level above those leaves is full at 8 loads. The same STA of the new
build's functional pass then gives a worst register clock slew of 146 ps at
a register of the base layout (``u_core.u_channelizer.column[237]``, with
the slow corner's wires), and none of the new registers among the first
eight.

Build 6a13b70
-------------

``make clip`` with commit 6a13b70 (the clock leaves, the passes of
``eco/pass.tcl``, and the new cells' padding cleared before fill, since one
clip gate had been legalized short of it and ``check_placement`` stopped an
otherwise routed insertion of commit 17a039e), on the rebuilt base layout:

- Insertion: 297 cells added (248 clip gates, 8 scan flops, 16 level
  buffers, 24 fanout buffers and the sequencer's leaf clock buffer), 361
  nets routed: 3,492 violations after the first iteration, 0 after the
  fourteenth; one antenna round (23 diodes) routed again to 0.
- Functional pass: setup -0.308 ns at slow and hold -0.039 ns at fast
  before (-0.666 ns and +0.040 ns in the 8033e0d insertion); repair
  estimated +0.039 ns; 19 cells added, resized or moved (10 hold buffers
  among them), 50 nets routed again, then -0.100 ns.
- Slew pass: repair estimated +0.048 ns; 3 cells, 14 nets, then
  -0.074 ns.
- Shift pass: 1 buffer, 2 nets; func setup -0.069 ns at the end.
- No pass stopped with RSZ-0074 in this build. The same passes on the
  8033e0d insertion (commit facc5d8) kept ``_04576_`` and ``_04566_`` as
  routed and ended at -0.248 ns.

Changed instances against the signed-off database (``make clip-count``):
344 added (the insertion's 297, the passes' buffers and antenna diodes), 0
removed, 1 resized (``_37847_``), 0 moved: 345, 0.63% of 54,378, under
the 2% bound of 1,088. No signed-off cell moves, so the ``[frozen]``
exception of the release build is gone.

Timing on the flow's own extraction, after each stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional pass
     - Slew pass
     - Shift pass (final)
   * - func setup at slow
     - -0.100 ns
     - -0.074 ns
     - -0.069 ns (``search_clip_level`` through lane 0's clip to
       ``pair_q[12]``)
   * - func hold at slow, fast
     - +0.084, +0.061 ns
     - +0.085, +0.061 ns
     - +0.085, +0.061 ns
   * - shift setup at slow
     - +3.214 ns
     - +3.214 ns
     - +3.214 ns
   * - shift hold at fast
     - +0.061 ns
     - +0.061 ns
     - +0.061 ns

Both timing passes estimated a positive slack after repair and lost 0.12
to 0.14 ns once their changes were routed. Lane 0's clip is where: its 62
gates are spread over about 80 x 100 um between the lane's locked cells,
and its nets run at 2 to 4 times their half-perimeter (``_021_``, 65 um
across its 5 pins, is routed over 275 um). In the facc5d8 build a 66 um
two-pin net of the same clip ran 283 um, by way of x 1,146 um on Metal4 and
Metal5, so the vertical tracks over the lane are taken. The miss is a row
of ``signoff/pending``. Placing each clip as one compact cluster would
shorten these nets. It is not tried here.

.. image:: malambo_eco_routed.png

The final layout of build 6a13b70, as its finish stage draws it.

Own checks on build 6a13b70
---------------------------

``scripts/own/run_all.sh`` on the final database and netlist, with the IR
tables of run clip-signoff-b, passed 7 of 8: scan shift (all 8 chains,
chain 3 through 822 flops with the 8 new registers, the others through
814), reset states (0 unknown control outputs), current density (worst VDD
Metal1 19% of its limit), SRAM clock latency, floorplan (every scan input
from a flop or a scan-in pad, final utilization 61.5%, channel 1 72.9%,
channel 2 66.3%, centre slot 64.0%), signal layers and the pad table. The
clock slew check failed on 6 pins at slow (0.672 ns against 0.6): that
part writes only the typical extraction, so the check estimated the slow
and fast wires from placement, and said so in a note. Run again on the
first part's extraction of the same layout (``clock_slew.sh`` and
``clock_latency.sh`` with the folder of clip-signoff-a), both pass: worst
clock-path slew 0.545 ns at slow, 0.491 ns at typical and 0.454 ns at fast
(``clkbuf_leaf_15_clock_slot_registers_net/A``), in both modes.

Two-cycle level path (commits 408091f and 79dc247)
--------------------------------------------------

The setup miss of build 6a13b70 (-0.069 ns at slow in ``func``) lies on the
paths from the sequencer's level copy ``search_clip_level`` through a lane's
clip. Those paths need one cycle only if a lane register loads on the edge
after the copy does, and none does: the copy is loaded only at a search
start, a search starts only while the sequencer is idle, and the first bin of
a search reaches the lanes at least eight cycles after its start
(``doc/eco_clip.rst``, Two-cycle level path). The clip level's functional
constraints gain ``constraints/clip.sdc``, read after ``malambo.sdc`` in
``func``: two cycles for setup from the 4 level registers to the 248 lane
registers (``previous``, ``pair_i``, ``pair_q``, ``burst_sum_i`` and
``burst_sum_q`` of each lane), hold on the launching edge. The file counts
both groups by name and stops on any other count. An own timing session on
the extraction of run clip-signoff-a (slow corner, ``func``) found 244
endpoints reached from the level registers: 240 of the 248 lane registers
(``previous`` bits 4 and 9 of each lane take the sign bits, which the clip
passes unchanged) and 4 scan links of the sequencer's own registers. With the file read, the worst setup at slow
was +0.03 ns (``metric_out[384]`` of Viterbi bank 0, a base path), the worst
path from a level register had +9.41 ns (a scan link), and the worst path
through a clip from a lane input register kept +0.87 ns. The fast corner's
hold was unchanged (+0.04 ns on a base path).

The rule has an assertion in the patched search engine,
``level_two_cycles``: ``search_start |=> !(sample_valid | sample_last)``
under ``rst_n``. It runs in every run of the clip level's bench (the
sign-off's bench check fails a run on a failed assertion). It was seen to
fail once on a bad input: on a scratch copy of the patched design whose
packet engine takes a one-shot search while the search engine is busy
(``refused`` without ``search_busy``), run ``test=idle``, which sends a
one-shot search during a running one, stopped with ``Assertion failed in
malambo_tb.dut.u_core.u_search.level_two_cycles`` at 176.238 us; the same
run on the copy as patched passed. A first try, a copy whose sequencer
starts column searches while busy, passed ``workload`` and ``oneshot``,
since no column trigger in those runs meets a running search; it showed
nothing.

Synthesis drops assertions (``--ignore-assertions``), and the clip's
synthesized netlist and its separately mapped clip module came out the same
byte for byte. ``make clip`` therefore redid the copy and synthesis only,
and every later stage kept its content stamp: the layout signed off below
is build 6a13b70's. The ECO's timing passes read ``malambo.sdc`` alone, so
that layout was repaired against single-cycle level paths. ``make
views-clip`` reads the file too, so the clip level's hand-off SDC for
``func`` carries the two exceptions.

Own checks on the release parts
-------------------------------

``make clip-signoff-links own-checks-clip clip-count`` at commit b414e42,
with ``build/signoff/malambo_eco_timing`` and ``_rest`` standing for the
folders of runs clip-release-timing and clip-release-rest (run
own-checks-clip-release): 8 of 8 pass. Scan shift through all 8 chains
(chain 3 through 822 flops with the 8 new registers, the others through
814), 0 unknown control outputs after reset, current density (worst VDD
Metal1 19% and VSS Metal1 22% of their limits), clock-path slew on the
release part's extraction (worst 0.545 ns at slow, 0.491 ns at typical,
0.454 ns at fast, ``clkbuf_leaf_15_clock_slot_registers_net/A``, against
0.6 ns, in both modes), SRAM clock latency, floorplan, signal layers and
the pad table. ``make clip-count`` counts 344 added, 0 removed, 1 resized
and 0 moved: 345 changed instances, 0.63% of 54,378, under the bound of
1,088. The report excerpts of the two release parts are in
``runs/clip-release_eco_reports.rst``.

Clock slew at a slot-register leaf
----------------------------------

The clip level's slowest clock edge is at the input of
``clkbuf_leaf_15_clock_slot_registers_net``: 0.545 ns at slow, 0.491 ns at
typical and 0.454 ns at fast (runs own-checks-clip-release and
release-1.0-clean). That is inside the 0.6 ns limit, but well over the base
level's worst pins at typical and fast (0.354 ns and 0.275 ns at
``clock_delay19619/A``; 0.531 ns at slow at the ``core_clk`` pad).

The insertion did not connect anything to that part of the tree. The pin
is a load of ``clknet_3_6_0_clock_slot_registers_net``, which
``clkbuf_3_6_0_clock_slot_registers_net`` at (1,625, 1,459) drives to the
slot registers' leaf buffers 10, 11, 14, 15 and 16. Leaf 15, at (1,676,
1,841), is the farthest, 380 um north of the driver. The net has the same
driver and loads in both databases, and the timing passes left its wiring
as the insertion stage wrote it. The insertion's route step did change it.
``eco/clip.tcl`` removes the wiring of the nets that it touched and routes
them again (incremental global route, then detailed route), and the
detailed route started at 3,492 violations in the crowded lanes' region
and repaired them over 14 iterations. In that step the routers rerouted
existing nets around the new cells, so 561 of the 50,730 nets that the two
databases share have new wiring. 28 of them are clock nets, and only 5 of
those reach the new registers and their leaf buffer. This net is one of
the other 23. The route is about as long as before but climbs and drops between the
layers far more often:

.. list-table::
   :header-rows: 1

   * - ``clknet_3_6_0_clock_slot_registers_net``
     - Base level
     - Clip level
   * - wire (Metal2, Metal3, Metal4, Metal5)
     - 1,138 um (367, 488, 57, 224)
     - 1,128 um (259, 395, 153, 318)
   * - vias
     - 26
     - 65
   * - resistors in the typical extraction, and their sum
     - 26, 1.02 kOhm
     - 47, 1.80 kOhm
   * - total capacitance in the typical extraction
     - 0.236 pF
     - 0.224 pF

These figures were read from the final databases of the base build and
clip build 6a13b70 (the insertion stage's database has the same wiring as
the clip's final one) and from the typical extractions of runs
release-1.0-base and clip-release-timing (row clock-slew-reading in
``runs/runs.csv``); nothing was run again. The extra resistance lies
between the driver and the far leaf, so that leaf's input sees the slowest
edge. The base level's slew at this pin was not read, only that its worst
pins lie elsewhere.

This is a known point for a later ECO. The insertion should leave the
clock tree's wiring as signed off, for example by keeping the wiring of
clock nets it does not touch fixed while it routes, or else route this net
again along the tree's own layers after the insertion and check the clock
slew at every corner before the timing passes.
