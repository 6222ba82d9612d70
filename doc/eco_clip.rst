Per-bin clip ECO
================

The per-bin clip of the specification (Search engine, Per-bin clip) is added to
the signed-off database as an ECO. It needs 8 new flops and a clip of about 60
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
     - 6, 36, 54 to 55, 102
     - new input ``clip_level``, the clip function below, a 10-bit
       ``clipped`` bus that feeds ``bi``, ``bq`` and the ``previous`` register

The clip compares the 4 low bits of each component with the level, taking the
ones' complement of a negative value, so that -16 is caught without a sixth
bit:

.. code-block:: systemverilog

   function automatic logic [4:0] clip(input logic [4:0] value, input logic [3:0] level);
     logic over;
     over = value[4] ? (~value[3:0] >= level) : (value[3:0] > level);
     if ((level != 4'd0) && over) begin
       return value[4] ? -{1'b0, level} : {1'b0, level};
     end
     return value;
   endfunction

The function was simulated in Icarus against the rule of the interface document
for all 32 values and 16 levels, with no mismatch in 512.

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

Both are written and read on ``core_clk``, so there is no crossing and no new
constraint. A receiver reset clears neither, since the configuration is kept
and the sequencer's copy is loaded again at the next start. Both registers are
``sg13g2_sdfrbpq_1`` with the scan enable on ``tst_scan_en``, on clock gates
whose test enable already opens them in ``shift``. The physical ECO stitches
each group of four into the chain that passes its neighbours by breaking one
link, so one existing flop per group gets a new scan input and one chain grows
by 4 flops in each case. The clock gates ``u_config_gate`` and
``u_start_gate`` already drive 47 and 46 flops through leaf buffers, so
each group is tied to a leaf buffer with spare fanout, keeping every tree net
at 8 loads or fewer, or to one new buffer.

A search that starts in the cycle in which a configuration is loaded takes the
old level, as it takes the old ``threshold``. The first bin reaches a lane nine
cycles after the start at the earliest, because the first pattern word is read
before it, so the lanes never see the copy change during a search.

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

The limit is 2% of the standard-cell instances of the final layout, which has
49,588 cells with fill left out, so 991 instances. The basis is a Yosys
synthesis (with ABC mapping to the slow Liberty) of ``search_lane`` alone on a
scratch copy, with and without the clip, and of the clip of one bin by itself.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
   * - ``search_lane`` without the clip
     - 766
   * - ``search_lane`` with the clip, synthesized again
     - 867
   * - clip of one bin (I and Q, 5 logic levels)
     - 60

.. list-table::
   :header-rows: 1

   * - ECO instances
     - Estimate
   * - clip gates, 4 lanes x 60
     - 240 new
   * - level registers
     - 8 new
   * - buffers for the level fanout (4 bits to 8 clips) and clock leaves
     - about 8 new
   * - lane input registers whose output moves to the clip
     - 40 changed
   * - scan links broken
     - 2 changed
   * - total before timing repair
     - about 300 (0.6%)

The clip drives the net that the lane input register drove, so the Booth and
``previous`` inputs of each lane, about 53, keep their net and are not changed. If the
ECO tool moves those loads instead, 212 more instances change, about 510 in
all (1.0%). Timing and slew repair may add 100 to 200 more, which still leaves
the change under 1.5%. The new cells take about 3,000 um2, 0.35% of the cell
area, placed in the centre slot beside the lanes.

Timing
------

The clip lengthens stage 5, from the lane input register through the clip, the
Booth rows and the 13-bit pair sum to the pair register. At the clock tree
stage (placement parasitics, slow corner) the worst such path has a slack of
+3.44 ns, with 6.42 ns from clock to data pin. The path from ``sample_ratio``, which does
not pass the clip, has +2.54 ns.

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
   * - stage 5 in the clock tree database, slack
     - +3.44 ns
     - about +2.1 ns, estimated as the slack less 1.37 ns

So stage 5 keeps about 2 ns at the slow corner before routed parasitics and
OCV, which the ECO's own sign-off measures. The clip must sit next to the
Booth rows, because its output fans out to about five Booth inputs per bit.
The level path, from ``search_clip_level`` through the clip, is as long as the
sample path plus the wire from the sequencer. The copy should therefore be
placed at the lanes, not at the pattern memory. The clip only adds delay to
stage 5, so it brings no hold risk there. The two new load paths
(``slot[9]`` to ``clip_level``, and ``clip_level`` to ``search_clip_level``)
run flop to flop with no logic, like their neighbours for ``fft_shift`` and
``threshold``, and may need one hold buffer each at the fast corner.

Tests in the patch
------------------

Every existing bench run writes byte 9 as zero, which keeps the clip off, and
the generated cases do not change. The patch adds the interferer scene of the
specification to the chip testbench as a new test, expecting the telegram
alone at level 6 and no report of its pattern with the clip off. It connects
``clip_level`` in the search unit benches and adds clipped vectors to them. It
also lets the packet unit bench check ``clip_level`` after each configuration,
whose random payloads already carry a random byte 9.
