Per-bin clip ECO
================

The per-bin clip of the specification (Search engine, Per-bin clip) is added to
the signed-off database as an ECO. It needs 8 new flops and a clip of about 116
gates in each of the four search lanes. A 4-bit level register in the packet
engine takes bits 3:0 of byte 9 of the receiver configuration, the search
sequencer copies it at every search start, and each lane saturates I and Q
between its input register and its Booth rows. The frozen RTL in ``rtl/``
stays as it is. The RTL and test changes are a patch in ``eco/`` that make
applies to a copy, and the physical change is a script on the signed-off
database.

RTL change
----------

Line numbers are those of the frozen files.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Change
   * - ``packet_engine.sv``
     - 19, 343 to 362
     - new output ``clip_level[3:0]``. In the configuration register block it
       resets to 0 with the other fields and loads ``slot[9][3:0]``
   * - ``malambo_core.sv``
     - 88, 253, 380
     - new net ``clip_level``, from ``u_packet`` to ``u_search``
   * - ``search_engine.sv``
     - 11, 58, 80, 96, 177
     - new input ``clip_level``, passed to the sequencer. The sequencer's
       ``search_clip_level`` goes to every lane
   * - ``search_sequencer.sv``
     - 11, 27, 113 to 121
     - new input ``clip_level`` and output ``search_clip_level[3:0]``, loaded
       in the search start block beside ``anchor``, with reset to 0
   * - ``search_lane.sv``
     - 6, 53 to 55, 102
     - new input ``clip_level``, the clip instance ``u_clip``, and a 10-bit
       ``clipped`` bus that feeds ``bi``, ``bq`` and the ``previous`` register
   * - ``search_lane_clip.sv``
     - new file
     - the clip, a module with inputs ``sample[9:0]`` and ``level[3:0]`` and
       output ``clipped[9:0]``, marked ``keep_hierarchy``
   * - ``design.json``
     - 23
     - ``rtl/search_lane_clip.sv`` added ahead of ``rtl/search_lane.sv``

The clip compares the 4 low bits of each component with the level, taking the
ones' complement of a negative value, so that -16 is caught without a sixth
bit:

.. code-block:: systemverilog

   function automatic logic [4:0] clip(input logic [4:0] value, input logic [3:0] limit);
     logic over;
     over = value[4] ? (~value[3:0] >= limit) : (value[3:0] > limit);
     if ((limit != 4'd0) && over) begin
       return value[4] ? -{1'b0, limit} : {1'b0, limit};
     end
     return value;
   endfunction

The clip is a module of its own, so that the synthesis of the patched copy
keeps each lane's clip together as ``u_clip`` and the physical ECO can copy its
gates into the database. The sign bit of a component never changes, so bits 4
and 9 of ``clipped`` are copies of those of ``sample``.

Because ``previous`` takes the clipped bin, the product's second operand is
already clipped and the clip sits only on the path from the lane input
register.

New registers
-------------

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Loaded
   * - ``u_packet.clip_level[3:0]``
     - ``core_clk`` through ``u_config_gate`` (enable ``config_load``)
     - ``rst_n``, core domain, to 0
     - from payload slot 9, bits 3:0, when a configuration packet is accepted
   * - ``u_search.u_sequencer.search_clip_level[3:0]``
     - ``core_clk`` through ``u_start_gate`` (enable ``search_start``)
     - ``rst_n``, core domain, to 0
     - from ``u_packet.clip_level`` at every search start, column or one-shot

Both are written and read on ``core_clk``, so there is no crossing. The one
new constraint, two cycles from the copy to the lane registers, is under
Timing. A receiver reset clears neither, since the configuration is kept
and the sequencer's copy is loaded again at the next start. Both registers are
``sg13g2_sdfrbpq_1`` with the scan enable on ``tst_scan_en``, on clock gates
whose test enable already opens them in ``shift``. The physical ECO stitches
each group of four into the chain that passes its neighbours by breaking one
link, so one existing flop per group gets a new scan input and one chain grows
by 4 flops in each case. The clock gates ``u_config_gate`` and
``u_start_gate`` already drive 47 and 46 flops through leaf buffers of 6 flops
each, so each group is split over two leaves, keeping every tree net at 8 loads
or fewer. A new leaf would not fit under ``u_config_gate``, whose root already
drives 8 leaves.

A search that starts in the cycle in which a configuration is loaded takes the
old level, as it takes the old ``threshold``. The first bin reaches a lane nine
cycles after the start at the earliest, because the first pattern word is read
before it, so the lanes never see the copy change during a search.

Lane input registers
--------------------

Each of the 40 lane input registers (``samples``) drives the scan input of the
next flop in its chain on its output net, ``samples[0]`` through a hold delay
cell. These nets stay as they are, with the scan links and the hold cell, and
each one feeds its clip input. The functional loads move to the clip's output
net. These are the Booth rows and ``previous`` of each lane, and the 14 buffers
that repair placed on these nets. If the clip drove the register's own net
instead, it would sit in 40 scan links. In ``shift`` the level registers hold
shifted data, so the clip could change a bit on its way along the chain.

Byte 9 in the parser
--------------------

The parser's states are not changed. Only the configuration load gains four
bits.

.. list-table::
   :header-rows: 1

   * - State
     - Byte 9 of a configuration packet
   * - ``RX_TYPE``, ``RX_LENGTH``
     - not yet arrived, no slot is written
   * - ``RX_PAYLOAD``
     - the tenth payload byte, stored whole in slot 9 as for every type (slot
       9 also holds data byte 6 of a bank write or read)
   * - ``RX_CHECK``
     - with a zero sum, a known type and length 10, the packet is accepted
       (a configuration is never busy) and ``clip_level`` loads bits 3:0 with
       the other fields. Bits 7:4 are dropped
   * - any, on a bad check, wrong length or gap timeout
     - nothing is loaded, and the level keeps its value

Size
----

The limit is 2% of the standard-cell instances that ``eco/count_changes.py``
counts in the signed-off database: every cell of a core class but fillers
and decap cells. Release 1.1's final database has 54,046 of them (42,013 logic
cells, 7,850 tie cells and 4,183 antenna diodes; the layout has no tap or decap
cells), so the ECO may change at most 1,080 instances. The estimate below comes from the synthesis of the patched copy with the
chip's settings (ABC area script), which keeps each clip as one ``u_clip``
instance of about 116 cells.

.. list-table::
   :header-rows: 1

   * - ECO instances
     - Estimate
   * - clip gates, 4 lanes x 116
     - 464 new
   * - level registers
     - 8 new
   * - buffers for the level fanout, 3 to 5 for each level bit, since every
       net is limited to 8 loads and a bit reaches 24 to 36 clip inputs
     - about 17 new
   * - hold buffers on the two new load paths
     - up to 8 new
   * - total added before timing repair
     - about 497 (0.9%)
   * - loads moved from the lane input registers' nets to the clip outputs
     - 226 reconnected
   * - scan links broken
     - 2 reconnected

The limit counts cells added, removed, resized and moved, as the sign-off's
frozen check reports them. A reconnected cell keeps its master and its place,
so it is listed apart. Timing and slew repair may add 100 to 200 cells. The
frozen database also has 133 hold endpoints in ``func`` and 145 in ``shift``
below the ECO's hold margin of 0.06 ns. If each of them took a buffer, about
975 cells would be added (1.79%), under the limit, so the count after hold
repair decides and the ECO's own record gives it. Counting the 228 reconnected
cells as changed as well, that worst case would be over the limit. The new
cells take about 4,800 um2, 0.6% of the cell area, placed in the centre slot
beside the lanes.

Timing
------

The clip lengthens stage 5, from the lane input register through the clip, the
Booth rows and the 13-bit pair sum to the pair register. On the sign-off
extraction of the final database (slow corner, ``func``, 5% OCV) the worst such
path has a slack of +3.052 ns (``samples[3]`` to lane 0 ``pair_q[12]``), with
7.19 ns from clock to data pin. The path from ``sample_ratio``, which does not
pass the clip, has +1.953 ns (lane 3 ``pair_q[10]``).

.. list-table::
   :header-rows: 1

   * - Path at the slow corner
     - Without the clip
     - With the clip
   * - clip alone, into 20 fF
     -
     - 1.03 to 1.07 ns
   * - ``search_lane`` alone, lane input to pair register D, no wires
     - 4.67 ns
     - 6.05 ns
   * - stage 5 on the sign-off extraction, slack
     - +3.052 ns
     - about +1.7 ns, estimated as the slack less 1.37 ns

So stage 5 keeps about 1.7 ns at the slow corner, and the clip path becomes
its worst path, ahead of ``sample_ratio``. The ECO's own sign-off measures it
on the new layout. The clip must sit next to the Booth rows, because its
output fans out to about five Booth inputs per bit. The level path, from
``search_clip_level`` through the clip, is as long as the sample path plus the
wire from the sequencer and one stage of the level's fanout buffers. The copy
should therefore be placed at the lanes, not at the pattern memory. The clip
only adds delay to stage 5, so it brings no hold risk there. The two new load
paths (``slot[9]`` to ``clip_level``, and ``clip_level`` to
``search_clip_level``) run flop to flop with no logic. The search copies of
``threshold`` and ``pilot_bits``, loaded the same way, hold +0.056 and
+0.050 ns at the fast corner, below the ECO's hold margin of 0.06 ns, so each
new bit may need a hold buffer.

Two-cycle level path
~~~~~~~~~~~~~~~~~~~~

On release 1.0's clip layout the level path missed: -0.069 ns at the slow
corner in ``func`` (run clip-signoff-a), from ``search_clip_level`` through lane 0's clip
to ``pair_q[12]``, because the clip's nets in lane 0 are routed at 2 to 4 times
their extent. The sample path through the same clip keeps +0.87 ns on that
extraction.

The level path needs one cycle only in a design that loads a lane register on
the edge after a level load, and this one never does:

- ``search_clip_level`` is loaded only on the edge that ends a cycle with
  ``search_start`` (its clock gate's enable).
- A search starts only while the sequencer is idle: a column trigger needs
  ``busy`` low, and the packet engine refuses a one-shot search while the
  receiver is on or ``search_busy`` is high.
- ``busy`` falls at ``search_end``, which needs the window select empty
  (``select_valid`` and ``sample_valid`` low), or on a receiver reset, which
  clears the window select's valid bits on the same edge.
- After a start, the first bin waits for the first pattern word (``pat_req``,
  ``read_wait``, ``read_capture``, ``word_ready``, then the run state, the
  grant, the tag and the read), so ``sample_valid`` and ``sample_last``, the
  enables of every lane register's clock gate (``previous``, ``pair_i``,
  ``pair_q``, ``burst_sum_i``, ``burst_sum_q``), stay low for at least eight
  cycles.

The clip level's functional constraints (``constraints/clip.sdc``, read after
``malambo.sdc`` in ``func``) therefore give the paths from the 4 level
registers to the 248 lane registers two ``core_clk`` cycles for setup, with
hold on the launching edge. The file counts both groups of registers by name
and stops if either count differs. CI reads it at every landing in the early
sign-off run on the patched copy's synthesized netlist (``make clip-early``),
so a renamed or missing register stops CI. The patched search engine carries
the assertion ``level_two_cycles`` (``search_start |=> !(sample_valid |
sample_last)``), so every run of the clip level's bench checks the rule; a
failed assertion fails the bench run. The assertion was seen to fail on a copy
whose packet engine takes a one-shot search while the search engine is busy
(``runs/eco_clip.rst``). Synthesis drops the assertion
(``--ignore-assertions``), and the synthesized netlist is the same byte for
byte with and without it.

The ECO's timing passes read ``malambo.sdc`` alone, so the layout was repaired
against single-cycle level paths; the two-cycle rule is applied by sign-off
and by the clip level's hand-off SDC. With it, the clip level's setup at the
slow corner in ``func`` is +0.061 ns, on a base path to the candidate list's
history write enable (run release-1.1).

Tests in the patch
------------------

Every existing bench run writes byte 9 as zero, which keeps the clip off, and
the generated cases do not change. The patch adds the interferer scene of the
specification to the chip testbench as a new test, expecting the telegram
alone at level 4 and no report of its pattern with the clip off. A further
case in the same run searches four telegrams at level 6, one at an offset of
each lane, so that a wrong positive saturation at an even level in any lane
changes a reported score. It catches ``search_clip_level[0]`` stuck at 1 in
the positive saturated value of lane 1's clip, which the interferer scene
misses. The patch also changes three unit benches, which run on the copy with
``make -C OUT/src/tests/unit/search`` and ``make -C OUT/src/tests/unit/packet``:

.. list-table::
   :header-rows: 1

   * - Bench
     - Added checks
   * - search lane
     - every pair of bins at each of the levels 1 to 15, against I and Q
       saturated to -L to L, 15 checks of 1,048,576 pairs
   * - search engine, 4, 6 and 8 lanes
     - one-shot searches at levels 0, 1, 3, 6, 10 and 15 over a telegram that
       reaches -16, every candidate's score and frequency sums compared with
       the unit's own reference, which clips as the interface document says.
       Two triggered searches, one at level 6 and one at level 1, each with
       the other level written in its first cycle, whose list entries show
       the level that the search started with
   * - packet
     - ``clip_level`` after every configuration, reset and faulty packet,
       with random payloads and a fixed byte 9 of 0xF3

Physical stage
--------------

``make clip`` builds the ECO database from the signed-off one in
``build/clip/flow``, and ``make signoff`` signs it off at the same limits with
``signoff/malambo_eco.toml``. The steps are:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result
   * - patched copy
     - ``eco/apply.sh``
     - ``build/clip/src`` with both patches, and ``build/clip/design.json``
   * - synthesis of the copy
     - ORFS with ``eco/config.mk``
     - the patched netlist, with each ``u_clip`` kept as a module
   * - netlist patch
     - ``eco/netlist_patch.py``
     - the registers that the frozen netlist lacks, with their fan-in cones
       traced back to cells that the database has, the gates of the four
       clips, and the cut of each lane input register
   * - insertion
     - ``eco/clip.tcl``
     - the gates and scan flops in the database, spread by global placement
       along their nets with every other cell locked, kept out of the
       crossing at the pattern memory's corner, legalized with two free
       sites on each side, and only the touched nets routed again; the
       registers that feed the clips stay at the lanes' centre
   * - timing passes
     - ``eco/pass.tcl`` over ``flow/eco.tcl``, ``func``, ``slew`` then
       ``shift``
     - slews, setup and hold repaired as in the frozen flow, each pass timed
       in both modes; a net whose global route the session does not hold
       is kept as routed where repair stops on it (RSZ-0074)
   * - finish
     - ``flow/finish.tcl`` and the stream, seal ring and fill
     - the ECO's GDS
   * - change count
     - ``eco/count_changes.py``
     - added, removed, resized and moved standard cells against the
       signed-off database, which must stay under 2%

Each new register's reset, data and scan enable join the net of the same
signal that lies nearest and has fewer than 8 loads, following the signal
through its buffers, so that no net goes over the fanout limit. The clock
trees' leaves hold 6 to 8 loads, so the sequencer's four level registers
get a leaf buffer of their own (a copy of the tree's ``sg13g2_buf_16``
leaves) at their centre, driven from the nearest net one level above the
leaves. The packet engine's four join the leaves with room whose loads lie
nearest, since the level above those leaves is full. The
lane input registers keep their nets' scan links (a scan input, or a buffer
that feeds only one), and every other load moves to the clip's output.
