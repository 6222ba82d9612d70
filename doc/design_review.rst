Design review
=============

The plan was reviewed twice before the RTL was written, and its floorplan and
clock tree again after the first global route, each time from the requirements
and the plan alone. Each finding below has a failing case that was
worked by hand, its severity, the fix that the specification now carries, and the
test or run that covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tone a fraction d of a bin off centre turns by 2 pi d per column, so a
       coherent sum of the six pilots vanishes at d = 1/6, 1/3 and 1/2 (397, 793
       and 1,190 Hz). Three quarters of random offsets lose over 10 dB.
     - high
     - Differential pilot correlation over the five pilot pairs, magnitude per
       burst, summed over 24 bursts
     - model study R1 (doc/model.rst); bench ``offsets``
   * - R2
     - The frequency from one burst's five pairs alone gives a raw bit error rate
       of 0.25 at 6 dB Es/N0, where the decoder needs less than about 0.1.
     - high
     - Each burst's frequency combines its own pairs with the telegram-wide sum
       that the search carries; the phase stays per burst
     - model study R2 (doc/model.rst); bench ``offsets`` decodes with a good CRC
   * - R3
     - A preloaded ring could never be searched, since enabling cleared the ring
       and the newest column was always channelizer output, so no interferer
       test could be written.
     - high
     - Explicit ring clear, loadable column pointer, search lag, one-shot search
     - bench ``workload`` and ``oneshot``
   * - R4
     - In ``shift``, a 0 shifted into the second reset synchronizer stage resets
       the core asynchronously and the chains flush zeros.
     - high
     - The reset synchronizer passes ``rst_n`` through while ``tst_mode`` is 1
     - scan shift simulation of every chain with a 0101 pattern
   * - R5
     - Nearly all logic sat south of channel 1: channel 2 west at 100% and the
       east logic at 123% of its region.
     - high
     - Banks 0 to 3 face channel 1 and banks 4 to 7 face channel 2, small
       memories on bank backs, units spread over both channels and the centre
     - placed density per region in the floorplan check
   * - R6
     - Path metrics cannot be updated in place: cycle 1 of a step needs metrics
       that cycle 0 overwrote, under any fixed order.
     - high
     - Two metric banks used in turn, 16:1 read mux
     - Viterbi unit test against an encoder with noisy soft bits; bench decodes
   * - R7
     - Burst end in one stage (accumulate, magnitude, add, compare, list update)
       takes about 12 ns at the slow corner against 10.8 ns.
     - medium
     - Split over stages 5, 6 and 7
     - placed timing report at the slow corner
   * - R8
     - A 2,420 um core gave 50% utilization, and the 30 um gaps were not needed.
     - medium
     - 2,384 um core with 15 um gaps and 252 um channels
     - utilization in the floorplan check
   * - R9
     - A telegram half a symbol off is found at columns n and n+1. Once the
       demodulator had taken the first, the second was not suppressed and was
       reported twice.
     - medium
     - History of the last 8 detections in the duplicate check, and (S5) release
       to the demodulator only after the next search
     - bench ``offsets`` (half-symbol case, one report)
   * - R10
     - A truncated packet shifted the framing for good, and later payload bytes
       acted as commands.
     - medium
     - Check byte, commit after the last byte, 256-cycle gap timeout, error
       counter and error report
     - bench ``packets``
   * - R11
     - Crossings bounded by one destination period (40 ns) let a core-side Gray
       pointer that changes every 11.1 ns be read as a value never written.
     - low
     - Every crossing bounded by the smaller of the two periods
     - sign-off timing (sdc and exceptions); bench ``packets`` FIFO traffic
   * - R12
     - The soft-bit and pattern memories are single-port, but two units used each
       at once.
     - low
     - An arbiter on each: Viterbi before demodulator (one-word hold), search
       before demodulator before host
     - bench ``oneshot`` (back-to-back detections while decoding)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two detections on pattern 3 are queued and the demodulator is at burst 10
       of the first. The host disables the receiver and loads a new pattern 3,
       which took effect at once. Bursts 10 to 23 and the second telegram are
       read at the new hopping positions and both CRCs fail.
     - high
     - Pattern writes, column pointer loads and ring clears are accepted only
       when the chip is idle, and are otherwise refused with a busy error
     - bench ``idle`` (busy refusals)
   * - S2
     - Bank writes sent back to back while a search runs wait up to 18,432 core
       cycles for the ring port. The next packet fills the input FIFO, ready
       falls in mid-packet, and after 256 host cycles the gap rule aborted a
       packet whose host never stopped offering bytes.
     - high
     - The gap counts only cycles in which ready is high and valid low, and
       restarts at every byte taken
     - bench ``packets`` (bank-write burst under backpressure)
   * - S3
     - A history entry had no age. A telegram one ring turn later at a
       neighbouring column and offset with a lower score was dropped. Repeating
       a one-shot search at one anchor dropped the second detection the same
       way.
     - medium
     - A history entry counts only while the anchor is within one column of its
       own. The history is cleared at a one-shot search, a column pointer load
       and a receiver reset
     - bench ``oneshot`` (history case: a repeated one-shot search reports
       twice)
   * - S4
     - Scan capture across the muxed clock branches was never timed for hold:
       ``func`` removes the crossings' hold checks and ``shift`` held
       ``tst_scan_en`` at 1, which hides the functional input.
     - high
     - ``shift`` fixes only ``tst_mode`` and leaves ``tst_scan_en`` free, with
       no functional crossing exceptions, so shift and capture paths are timed
       and hold-repaired at 20 MHz
     - sign-off timing in ``shift`` at the fast corner
   * - S5
     - A telegram midway between offsets 5 and 6 scores 800 in offset group 0
       and 810 in group 1, 144 cycles later. The idle demodulator had already
       taken the first, so both were reported. The same happened across columns.
     - medium
     - A detection is released to the demodulator only after the next search
       ends (or at the end of its own one-shot search, or when the receiver is
       disabled), and until then a better neighbour replaces it
     - bench ``oneshot`` (neighbour case, one report)

Floorplan and clock tree review
-------------------------------

The first global route overflowed between the channels, so the centre slot's
two memories were moved to its east side and the clock tree was designed from
the floorplan. The changed parts of the plan were reviewed again from the
requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The decoder's scan flops alone need about 0.17 mm2 at 56%, while channel
       1 east beside the survivor memory has 0.10 mm2, so the decoder cannot
       stay in the region that the plan gives it.
     - medium
     - The plan now lets the decoder spread into the centre of channel 1;
       placement for routability and a density of 0.58 keep channel 1 at 59%
     - runs ``grt-designed-tree`` (no overflow), floorplan check densities
   * - F2
     - The status outputs had a board budget only in the clock tree text, not
       in the port table, and the budget leaves less than 0.5 ns at slow.
     - medium
     - The port table gives the 2 ns output delay; the two registers are
       clocked early by up to 0.3 ns
     - sign-off ``slack`` and ``clocks``
   * - F3
     - Clocking the status registers 0.3 ns early breaks hold on their scan
       links at the fast corner by about 0.2 ns.
     - low
     - The flow repairs hold with the scan enable free, shift mode included
     - sign-off ``slack`` in ``shift``
   * - F4
     - The longest select path from bank 2's far end through the corridor is
       about 2.2 mm, not the 1.7 mm that the plan gave.
     - low
     - Figure corrected; the path keeps about 0.2 ns of its 4.5 ns budget
       estimate and several ns at placement
     - sign-off ``slack``
   * - F5
     - The search engine does not fit in the slot outside the corridor, so
       about 40% of the corridor holds cells and shares its Metal2.
     - low
     - Stated in the plan; the global route judges the capacity
     - runs ``grt-designed-tree``
   * - F6
     - The corridor is 367.8 um between the slot's edge and the pattern memory,
       362.8 um net of its keep-out, not 368.
     - low
     - Figures corrected
     - floorplan check (377.8 um with the gap, at least 350)
   * - F7
     - The plan said the gaps carry the clock trunk, while the trunk runs up the
       row C gap and then the corridor; two strip orientations were unstated.
     - low
     - Text corrected; both orientations stated
     - floorplan check (orientations and pin sides)

Model study
-----------

The reference model's studies (doc/model.rst) found two weaknesses of the plan
itself. Neither is fixed in this design, and both stay open.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A telegram scores 35 to 50% of its peak at every anchor 2 to 16 columns
       away, because the pilot pairs then meet data symbols and five unit terms
       never cancel. A telegram more than about 4 dB above the threshold also
       gives detections at those anchors, which are demodulated and reported with
       a bad CRC.
     - medium
     - Open. Widening the neighbour rule to a burst length (35 columns) would
       need each detection held for 35 searches before release. The host can
       drop reports by their CRC flag, and the status counts them
     - bench ``workload`` (the second report, CRC flag 0)
   * - M2
     - A telegram that starts between two columns spreads each symbol over two
       columns. Its CRC passes in 40% of cases at 8 dB when it is 24 samples
       late and almost never at 32 samples, so about 40% of telegrams with a
       random arrival time are lost at any Es/N0.
     - high
     - Open. Symbol timing needs overlapping columns (twice the column rate),
       which doubles the ring and the search load and is outside this plan
     - model study (doc/model.rst); the half-symbol case of bench
       ``offsets`` uses a timing at which the telegram still decodes

Per-bin clip ECO review
-----------------------

The per-bin clip ECO plan was reviewed before its patch was written, from the
requirements and the plan. Its claims were checked against the frozen RTL,
the reference model, and the final database of run ``signoff-packed`` with
its sign-off extraction. Timing is at the slow corner in ``func`` with 5% OCV
unless a row says otherwise. The plan, and for E4 the specification, must
carry each fix before the patch is written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Each of the 40 lane input registers (``samples``) drives the scan
       input of the next flop in its chain on its own output net, and
       ``samples[0]`` does so through a hold delay cell. If the clip drives
       that net, as the plan assumes, the clip sits in 40 scan links. In
       ``shift`` the level registers hold shifted data. With level 5 and
       lane 3's Q at 15 the clip gives 5, so ``samples[38]`` passes 0 to the
       scan input of ``samples[10]`` where the chain holds 1.
     - high
     - The register keeps its net, with the scan link and the hold cell, and
       that net feeds the clip. The functional loads move to the clip's
       output net. These are the Booth inputs, ``previous`` and the 14
       buffers that repair placed on these nets. Only pins move, so no
       instance is added to the count
     - scan shift simulation of every chain on the ECO netlist
   * - E2
     - The timing table uses clock tree stage parasitics. On the sign-off
       extraction the worst path from the lane input registers has +3.052 ns
       (``samples[3]`` to lane 0 ``pair_q[12]``, 7.19 ns from clock to data
       pin), not +3.44 ns. The ``sample_ratio`` path has +1.953 ns (lane 3
       ``pair_q[10]``), not +2.54 ns.
     - low
     - Figures corrected. With the plan's 1.37 ns, the clip path keeps about
       +1.7 ns and becomes the worst stage 5 path, so the clip still fits
     - ECO sign-off ``slack``
   * - E3
     - The Liberty limits every net to a fanout of 8. In a Yosys and ABC
       mapping of the eight clips to the slow Liberty (240 cells, which
       matches the plan's 60 per bin), each level bit drives 24 to 36
       inputs. That needs 3 to 5 buffers per bit, 17 in all, where the plan
       allows about 8 with the clock leaves. The level path also gains a
       buffer stage that the plan's estimate (the sample path plus the wire)
       leaves out.
     - low
     - Figures corrected. The count stays under 1%, and the level path is
       timed only by the ECO's own sign-off
     - ECO sign-off ``electrical`` (fanout) and ``slack``
   * - E4
     - The rule for a level assumes that every pilot pair of a steady
       interferer gives the same product. Clipping breaks this, because the
       tone then steps unevenly round the square. In the specification's
       scene at level 6, 35 to 51 bursts per seed on bins 43 to 46 exceed the
       rule's bound of 242, and reach 324. With ``pilot_bits`` 0x06 (c = 1)
       the rule gives level 10. Pattern 28 at offset 21 then scores 2,065
       against the threshold of 2,000 at seed 1108 and is reported with the
       telegram.
     - medium
     - The rule in the specification now counts all five pairs for any
       ``pilot_bits``, L = floor(sqrt(``threshold`` / (11.2 h))), which
       gives level 4 for both settings. The telegram estimate of
       120 min(L, a)^2 (1,920 here) is given as a floor, and where it falls
       below the threshold the scene is run on the model. The model's rule
       and its study follow, the study for both pilot settings. At level 4
       the telegram is found alone in 10 of 10 scenes for each (best scores
       2,352 and up). The best other candidate at ``pilot_bits`` 0x06 is
       486. The testbench scene of the specification expects the telegram
       alone at level 4
     - ``test_clip_interferer`` in ``make model-test``. It requires level 4
       from the rule and the telegram alone at that level in the
       specification's scene (4 and 8 lanes) and at ``pilot_bits`` 0x06,
       seed 1108. Given level 10 (``MODEL_TEST_BREAK=clip_level``) it fails

These parts of the plan were checked and no fault was found. Byte 9 was
followed through the parser in every state, with a bad check byte, an unknown
type, a wrong length, an abort mark after byte 9, and a bank read just before.
A configuration is never refused as busy. The level loads only when a
configuration is accepted, and a bank read cannot
write slot 9 meanwhile, because the parser takes no byte until the read is
answered. The clip function matches the interface document for all 32 values
at all 16 levels in Icarus. Level 0 and level 15 mean the same in the
specification, the interface document, the model and the plan. A search copies
the level at its start, and its first bin reaches a lane nine cycles later at
the earliest, so a running search keeps its level.

Each leaf buffer of ``u_config_gate`` and ``u_start_gate`` drives 6 loads, so
a group of four fits on two leaves. The root of ``u_config_gate`` already
drives 8 leaves, so a new clock buffer must go on the gate's output. The new
registers are on ``core_clk`` only and match none of the crossing patterns of
the SDC. Breaking one link inside a chain leaves its ends on the
``hst_out_data`` registers. At the fast corner, the neighbouring load paths
(``threshold`` and ``pilot_bits`` to their search copies) hold +0.056 and
+0.050 ns, below the ECO's 0.06 ns hold margin, so each new load path can be
expected to take a hold buffer, as the plan says. The lane input registers
hold +0.056 ns to ``previous``, and the clip only adds delay there.

The final database has 53,777 standard cells without fillers. Of these, 4,189
are antenna diodes, which the 49,588 of the plan also leaves out, so the limit
is 991 changed cells. At the fast corner 133 endpoints in ``func`` and 145 in
``shift`` are below the 0.06 ns hold margin. Even if each of them takes a
buffer, the count stays near 600 cells (1.2%). The centre slot has about 93,000 um2 of filler
in its west part, far more than the clip needs. The level path could not be
timed, because its register does not exist in the database. The typical
corner, the reset and scan enable connections of the new registers, and the
planned testbench additions were not checked.

The change count later took its basis from ``eco/count_changes.py``: every
core-class cell of the signed-off database but fillers and decap cells,
antenna diodes and tie cells included. Release 1.1's final database has 54,046 such cells,
so the limit is 1,080 changed instances.
