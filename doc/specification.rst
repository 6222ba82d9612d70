Specification
=============

Malambo-UNB is the baseband of a telegram-splitting ultra-narrowband gateway
(ETSI TS 103 357). It takes 12-bit I and Q samples of one 152 kHz uplink channel
from a sub-GHz transceiver, keeps the last 0.861 s as a spectrogram, searches the
spectrogram for telegrams after every new column, and demodulates, decodes and
reports each telegram to a host. It is one flat chip in IHP SG13G2, clocked at
90 MHz, with about 31,000 standard cells, 12 SRAM macros and 64 pads.

The ports, packets, memory maps and the telegram format are in the interface
document. This page gives the units, their arithmetic and cycle counts, clocks,
resets, the floorplan and the budgets.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memory
     - Clock
   * - ``sample_capture``
     - DDR capture of the sample bus, one held I/Q pair per sample
     - flops
     - ``smp_clk``
   * - ``channelizer``
     - windowed 64-point FFT per 64 samples, 48 bins kept, 5-bit I and Q
     - 64x64 work buffer
     - ``core_clk``
   * - ``spectrogram_ring``
     - 8 banks, port arbitration, bank output registers, column pointer
     - 8 x 2048x64
     - ``core_clk``
   * - ``search_engine``
     - ``LANES`` correlation lanes, sequencer, candidate list and history
     - 512x32 patterns
     - ``core_clk``
   * - ``demodulator``
     - per burst frequency and phase, coherent MSK to 4-bit soft bits
     - 512x16 soft bits
     - ``core_clk``
   * - ``viterbi_decoder``
     - rate 1/3, K = 7, 64 states, 8 ACS units, traceback and CRC
     - 256x64 survivors
     - ``core_clk``
   * - ``packet_engine``
     - host packets, configuration registers, counters, chip packets
     - flops
     - ``core_clk``
   * - ``host_link``
     - host pad registers, framing and gap timeout, two dual-clock FIFOs
     - flops
     - ``hst_clk`` and ``core_clk``

A column is 64 samples. At 152.3 kS/s a new column arrives every 420.2 us, which
is 37,820 cycles of ``core_clk``. The ring of 2048 columns spans 0.861 s.

Sample capture
--------------

Bus bits are taken into the I register on the rising edge of ``smp_clk`` and into
the Q register on the falling edge. On the next rising edge the pair is copied
into a hold register and a toggle flag changes. The flag crosses to the core
through a two-flop synchronizer, and the core copies the hold register one cycle
after it sees the flag change. The hold register is then stable for a whole
sample period, 6,566 ns, against the 4 core cycles that the crossing needs.

Channelizer
-----------

The channelizer runs only while ``rx_enable`` is 1. It counts samples from the
enable, so the first column starts with the first sample that reaches the core
after the packet has acted.

Window
  Sample n (0 to 63) of a column is multiplied by w[n] = nearest integer to
  4096 sin^2(pi n / 64), limited to 4095. The product is shifted right by 12
  (arithmetic, rounding toward minus infinity), for I and Q alike.

Store
  The windowed sample is written to work buffer address bitrev6(n). I is in
  bits 31:0 and Q in bits 63:32, each sign-extended from 20 bits.

FFT
  A radix-2 decimation-in-time FFT runs in place once the 64th sample is stored.
  Stage s (0 to 5) has span h = 2^s. For every pair a = b0 + j, b = a + h (b0 a
  multiple of 2h, j from 0 to h-1) the twiddle index is u = j 32 / h and

  - tr = (Wr[u] xr[b] - Wi[u] xi[b] + 512) >> 10
  - ti = (Wr[u] xi[b] + Wi[u] xr[b] + 512) >> 10
  - x[a] becomes x[a] + t, and x[b] becomes the old x[a] - t

  with arithmetic shifts and Wr[u] = nearest integer to 1024 cos(2 pi u / 64),
  Wi[u] = nearest integer to -1024 sin(2 pi u / 64). Values stay within 20 bits,
  since a 12-bit input grows by at most 64.

Output
  Bin m (0 to 47) is X[(m + 40) mod 64], so the bins run from the lowest
  frequency of the channel to the highest. I and Q are shifted right by
  ``fft_shift`` (arithmetic) and saturated to -16 to 15.

Each butterfly reads two words and writes two, so the FFT takes 768 buffer
cycles, and the 48 output reads about 50 more. Two multipliers of 20 x 12 bits
serve the butterfly, each taking two of the four real products in the four
cycles of a butterfly, and the window multiply shares them. Four would have
used the whole cell budget of the unit. The column then goes to the ring
as one write to all eight banks. About 830 cycles are needed against 591 cycles
between samples, so up to two samples of the next column arrive during the FFT.
They wait in a four-entry FIFO and are written once the output reads are done.

Spectrogram ring
----------------

The column pointer holds the next column to write, and the newest column is the
pointer minus one. A column write stores the channelizer's eight words at the
pointer in every bank and then advances it. The pointer is 0 after reset and can
be loaded by the host while the chip is idle.

The port arbiter takes the requests in the order of the interface document. Its
grant goes, in the same cycle, into the bank address, write data and enable
registers, which drive the macros' pins with no logic between. The bank output
register of each bank loads in the cycle after that bank was read and holds
otherwise.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read pipeline
   * - t
     - request and grant
   * - t+1
     - bank address and enable registers drive the macros
   * - t+2
     - bank access, captured by the bank output register at the end of the cycle
   * - t+3
     - bank output register valid, taken by the requester

Search engine
-------------

The search tests 32 patterns at 24 frequency offsets, 768 candidates, against an
anchor column. A candidate is a telegram whose last symbol lies at the anchor.
Lane l of ``LANES`` takes offset f = g ``LANES`` + l in offset group g. The loop
order is pattern, offset group, burst, pilot, and each search cycle reads one
column, so a search takes 32 x (24 / ``LANES``) x 24 x 6 read cycles. ``LANES``
is 4 in this design: the first synthesis at 6 lanes gave 34,670 logic cells, and
4 lanes (32,562) come nearest the planned 31,000. A search then takes 27,648
read cycles.

Triggers
  With ``rx_enable`` at 1, every column write starts a search at anchor
  (newest column - ``search_lag``) mod 2048. A column that arrives while a search
  runs is remembered, and a second one replaces it and counts a skipped search.
  A one-shot search packet starts a search at its own anchor. The search takes
  ``threshold``, ``pilot_position`` and ``pilot_bits`` at its start.

Reads
  For burst k the pattern gives ``distance`` d and ``base_bin`` B, and pilot j
  (0 to 5) lies at column (anchor - d + ``pilot_position`` + j) mod 2048. With
  F = B + g ``LANES`` the read enables the banks that hold bins F to
  F + ``LANES`` - 1, which are at most two banks for up to six lanes and three for
  eight, and lane l takes bin F + l. The pattern word is read once per two bursts,
  ahead of use.

Lane arithmetic
  With b = b(j) and a = b(j-1) the lane forms for each pilot pair j = 1 to 5

  - x = bi ai + bq aq
  - y = bq ai - bi aq

  and turns (x, y) by the conjugate pilot ratio: to (y, -x) where pilot bits j and
  j-1 are equal, and to (-y, x) where they differ. The five results are summed to
  the burst's pair sum S (13 bits signed). At the burst end the lane adds
  ``mag(S) = max(|Sx|, |Sy|) + (min(|Sx|, |Sy|) >> 1)`` to its score (17 bits
  unsigned) and S to its frequency sum (17 bits signed per component).

Pipeline
  1. The sequencer registers the column address and the bank window.
  2. The ring's address and enable registers drive the banks.
  3. Bank access, captured in the bank output registers.
  4. Bank select, the wire to the lanes, bin select, lane input register.
  5. Product with the previous pilot, pilot ratio turn, pair sum.
  6. At a burst end, the magnitude of a double-buffered pair sum.
  7. The score and frequency sum add. At a candidate end, threshold compare.

A read that the ring does not grant holds the sequencer for a cycle, so every
pipeline stage carries a valid bit.

Candidate list
  A candidate whose score is above ``threshold`` is a detection. Two detections
  are neighbours when they have the same pattern and their anchors and their
  offsets each differ by at most one (anchors modulo 2048). A new detection is
  dropped when a neighbour with an equal or higher score is in the list or in the
  history. Otherwise every neighbour in the list with a lower score is removed,
  and the detection enters the list as pending, into a free entry or in place of
  the lowest score in a full list if its own is higher. A detection that finds no
  place is dropped and counted. Up to ``LANES`` detections end together, and the
  list takes one per cycle.

  The list has 4 entries. A pending entry becomes ready at the end of the next
  search, at the end of a one-shot search, or when ``rx_enable`` falls, so a
  better neighbour found in the next column still replaces it. A detection of a
  column search that ends with ``rx_enable`` at 0 becomes ready at that search's
  end. The demodulator takes ready entries in an order that is free.

  The list presents one ready entry to the demodulator at a time. The presented
  entry is removed or replaced like any other until it is taken, and its
  presentation is then withdrawn, so the demodulator never takes the detection
  that replaced it. An entry taken in the same cycle as a detection has already
  moved to the history, so its place in the list is free for that detection.

  The history holds the last 8 detections taken by the demodulator. An entry
  counts only while the current anchor lies within one column of its own, and the
  history is cleared at a one-shot search, a column pointer load and a receiver
  reset. A detection on a stale entry is therefore never suppressed, even when the
  column addresses repeat a ring turn later.

Per-bin clip
~~~~~~~~~~~~

A strong narrowband interferer drives a few bins to the 5-bit limit, and every
candidate whose bursts hop onto those bins takes a large score from them. Such
candidates fill the candidate list ahead of a weaker telegram. The per-bin clip
limits what one bin can give. In stage 5 each lane saturates the I and Q of its
bin to -L to L, with L = ``clip_level`` (bits 3:0 of byte 9 of the receiver
configuration), between the lane input register and the products. The clipped
bin is also what the lane keeps as the previous pilot. Level 0 passes every
value, -16 included, and is the reset value, so a host that never writes byte 9
sees the chip as before. Levels 1 to 15 are symmetric, so -16 becomes -L even at
level 15. The search takes ``clip_level`` at its start, as it takes
``threshold``. The demodulator reads the ring unclipped, but the frequency sum
that a detection brings it is formed from clipped bins. The clip is added as an
ECO, described in the Per-bin clip ECO document, and the frozen database ignores
byte 9.

A bin clipped to L holds at most 2 L^2 of power, so each of the five pilot
pairs of a burst gives a product of at most 2 L^2. Count all five pairs,
whatever ``pilot_bits`` is. The pairs of an unclipped tone agree, and the pilot
ratio turns would cancel some of them, but a clipped tone steps unevenly round
the square and its pairs no longer agree. A burst on the interferer therefore
adds at most 2.24 x 5 L^2 = 11.2 L^2 to a score, where 1.12 is the largest
excess of the magnitude approximation. Call the interferer's bins those in which
it drives I or Q beyond the wanted telegram's bin amplitude a = 32 A / 2^n,
where A is the telegram's amplitude at the sample bus and n is ``fft_shift``.
Let h be the largest number of bursts that one candidate of the loaded patterns
places on those bins. Choose

  L = floor(sqrt(``threshold`` / (11.2 h)))

and check that the telegram still clears the threshold. Clipped at L, its 24
bursts score at least about 120 min(L, a)^2, and up to twice that when both of
its components are clipped. Where this floor falls below the threshold, run the
scene on the reference model.

For example, with the testbench settings (``threshold`` 2000, ``fft_shift`` 8,
``pilot_bits`` 0x30) a telegram at 8 dB Es/N0 over noise of 128 LSB has
A = 56.8 LSB and a = 7.1. A tone of 1,500 LSB at bin 44.3 drives bins 43 to 46
beyond 7.1, and the 32 patterns of the generated cases put at most h = 8 bursts
of one candidate there (pattern 28 at offset 22). Then
L = floor(sqrt(2000 / (11.2 x 8))) = 4 for any ``pilot_bits``. The floor of
120 x 16 = 1,920 is just below the threshold, but in the model's scene the
telegram scores 2,352 or more at level 4. Counting only the pairs that an
unclipped tone adds would give level 6 for 0x30 and level 10 for 0x06, and at
level 10 an interferer candidate clears the threshold (see below).

The reference model checks this on a preloaded scene, built by ``clip_scene``
in ``model/studies.py`` and run by ``python3 model/studies.py --only clip``:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - configuration
     - testbench settings, receiver disabled, the 32 patterns of the generated
       cases. A second run uses ``pilot_bits`` 0x06
   * - telegram
     - pattern 3, anchor 1500, offset 3, sub-bin offset 0.1, 8 dB Es/N0, phase
       0.7 rad, payload "clip telegram" filled with "." to 27 bytes
   * - interferer
     - tone of 1,500 LSB at bin 44.3 under noise of 128 LSB, seed 1101. The
       ten scenes use seeds 1101 to 1110, with the telegram's phase 0.5 rad
       further at each
   * - preload
     - the telegram's bank at each of its burst columns, and bank 7 at every
       pilot column whose burst reaches bins 42 to 47, 1,639 bank writes in all
   * - search
     - one one-shot search at anchor 1500

.. list-table::
   :header-rows: 1

   * - ``clip_level``
     - Model result, one scene (ten scenes in brackets)
   * - 0
     - telegram missed. Four reports with a bad CRC, patterns 28, 31, 5 and 18
       at offsets 21, 22, 22 and 22, the best scoring 10,569 (10 of 10 missed)
   * - 1
     - no detection, since every bin is -1, 0 or 1 and the best score is 179
       (no detection in 10)
   * - 2 and 3
     - no detection, the clipped telegram scores 698 and 1,508 (no detection
       in 10)
   * - 4 to 6
     - the telegram alone, with a good CRC and its payload. At level 4 it
       scores 2,530 (10 of 10, 2,352 to 2,737)
   * - 7 to 13
     - the telegram with a good CRC, and two or three interferer reports with
       a bad CRC (10 of 10 found)
   * - 14
     - telegram missed, four interferer reports (3 of 10 found)
   * - 15
     - telegram missed, four interferer reports, because only -16 is changed
       and the search is nearly as with the clip off (1 of 10 found)

With ``pilot_bits`` 0x06 the telegram is found alone at levels 4 to 9 in 10 of
10 scenes, scoring 2,403 to 2,529 at level 4. At level 10 pattern 28 at offset
21 scores 2,065 in the scene of seed 1108 and is reported with the telegram
(9 of 10 alone). With the clip off the telegram is found in every scene, with
three interferer reports.

A testbench that repeats the scene expects at level 4 exactly one report:
anchor 1500, pattern 3, offset 3, CRC good and the telegram's payload. With the
clip off it expects no report of pattern 3 and only reports with a bad CRC.

Demodulator
-----------

The demodulator takes one ready detection at a time, with its pattern p, offset
f, anchor and frequency sum F, and works through its 24 bursts. For burst k it
reads the pattern entry, then the six pilots and then the 30 data symbols of bin
B + f through the ring port, at lower priority than the search.

Frequency
  The burst's pair sum S is formed as in a lane. W = S + (F >> ``freq_shift``)
  per component (arithmetic shift), and the frequency step w = atan2(W) in angle
  units, where 65536 units make a full turn.

Phase
  Each pilot n = ``pilot_position`` + j is turned by -(n w + 16384 n) and
  multiplied by (1 - 2 a_j). The sum of the six is V, and the phase is
  phi = atan2(V).

Soft bits
  Each data symbol n is turned by -(phi + n w + 16384 n), all angles modulo
  65536, and its soft bit is -Re >> 6 (arithmetic), saturated to -8 to 7.
  Positive means a data bit of 1.

CORDIC
  Both operations use one iterative CORDIC of 14 steps with the angle table
  c_i = nearest integer to 65536 atan(2^-i) / (2 pi), i = 0 to 13, and
  arithmetic shifts. Vectoring starts from (x, y) with z = 0, or from (-x, -y)
  with z = 32768 where x < 0, and in step i moves (x, y) toward the x axis:
  where y >= 0, x += y >> i, y -= x >> i (both from the old values) and z += c_i,
  else the opposite. The angle is z modulo 65536. Rotation by an angle r first
  turns by q quarter turns, q = ((r + 8192) mod 65536) >> 14, exactly by swaps and
  negations, and then from z = r - 16384 q (taken in -8192 to 8191) applies, in
  step i, where z >= 0, x -= y >> i, y += x >> i, z -= c_i, else the opposite. A
  symbol enters rotation as its 5-bit values times 16. The CORDIC gain of about
  1.647 is not removed.

Soft-bit memory
  Code bit c of the telegram in half h is nibble c mod 4 (bits 4(c mod 4) + 3 to
  4(c mod 4)) of word 256 h + c / 4, written with the bit mask. The demodulator
  fills one half while the decoder reads the other, and takes the next detection
  only when a half is free.

Each burst takes 36 reads and 38 CORDIC operations of about 16 cycles, so a
telegram needs about 15,500 cycles with an idle ring port.

Viterbi decoder
---------------

The decoder takes a filled half with the detection's fields and decodes 240
trellis steps. Branch metrics are costs: for a code bit expected as 1 the cost is
7 - s, for 0 it is s + 8, for a soft bit s, so each step adds 0 to 45.

Eight add-compare-select units update 8 of the 64 states per cycle, so a step
takes 8 cycles. The new metrics go to the other of two banks of 64 10-bit
registers, used in turn, because any fixed order of updates in place would
overwrite states that a later cycle of the same step still reads. Metrics are
compared modulo 1024: the spread between states stays below 6 x 45 = 270, well
inside 512. The ACS path is one cycle: metric registers, 16:1 read mux, add,
compare, select, register.

The 64 decisions of step t are written to survivor word t. Traceback starts in
state 0 at step 240 and reads the words from 239 down to 0, one a cycle. The
payload bits fill a 216-bit register. Traceback gives the bits last first, so the
CRC is checked on the fly by dividing them by the reversed polynomial (0x10811)
from zero: the remainder is 0xFFFF, the CRC's initial value, exactly when CRC-16
over the payload equals the 16 received CRC bits. The two bits before the CRC
that belong to the tail are not part of the check. The half is released in the cycle
after the last step's soft bits arrive, about 1,915 cycles after the frame was
taken. A telegram takes 2,171 cycles from take to report, well inside the
demodulator's time for the next one. The decoder takes a new frame only when no
report is waiting.

Packet engine and host link
---------------------------

The host link registers the host pins at the pads. Its input side follows the
framing of the host packets (type, length, payload, check) to run the 256-cycle
gap timeout, and puts bytes, and an abort mark after a timeout, into a 9-bit
input FIFO of 8 entries. The output FIFO is 8 entries of 8 bits. Both FIFOs are
dual-clock, with Gray pointers through two-flop synchronizers and flop storage.

The packet engine checks each host packet, holds its payload (11 bytes at most)
until the check byte, and then acts on it. It builds chip packets one at a time
into the output FIFO. It also holds the configuration, the counters and the
status outputs. ``sts_irq`` is the registered report-waiting flag of the Viterbi
decoder, so it rises one cycle after a decoded report is waiting and falls about
two cycles after the report's last byte is in the output FIFO. ``hst_out_ready``
has no pad register of its own, because it feeds the load enable of the output
registers, which are then the first flops on its path.

Clocks and ports
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 11.111 ns, 50 ns in ``shift``
     - south pad
     - everything but the two below
   * - ``hst_clk``
     - 40 ns
     - east pad
     - host pad registers, FIFO host sides
   * - ``smp_clk``
     - 6,566 ns
     - west pad
     - sample capture

The three clocks are asynchronous. Each crossing is a two-flop synchronizer, or
data held stable and qualified by one (the sample hold register, FIFO words),
behind wrappers. The SDC bounds each crossing with ``set_max_delay
-ignore_clock_latency`` at the smaller of the two periods and removes its hold
check. For the FIFO pointers that is 11.1 ns in both directions, because a Gray
pointer that changes every core cycle would be read as a value never written if
its bits could arrive a host period apart.

.. list-table::
   :header-rows: 1

   * - Crossing registers
     - Count
     - Launched on
   * - synchronizer first stages (``*_sync.first_stage``): 4-bit Gray write and
       read pointers of each FIFO, the core-up flag and the sample toggle
     - 18
     - the other domain
   * - input FIFO words (``u_in_fifo.g_entry``), 8 entries of 9 bits
     - 72
     - ``hst_clk``
   * - output FIFO words (``u_out_fifo.g_entry``), 8 entries of 8 bits
     - 64
     - ``core_clk``
   * - sample hold register (``hold_i``, ``hold_q``)
     - 24
     - ``smp_clk``

The SDC finds these registers by name and stops if a count differs. It also
stops on any path between two clocks that starts at another register and ends
anywhere but a first stage or a scan data pin, so that a crossing added
without a synchronizer cannot pass unnoticed. Scan links between domains carry
no path while the scan enable is low, and ``shift`` times them on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the pins
   * - ``hst_in_*``, ``hst_out_ready``
     - input delay 16 ns maximum, 2 ns minimum, against ``hst_clk``
   * - ``hst_out_*``, ``hst_in_ready``
     - valid 12 ns after ``hst_clk``, that is an output delay of 28 ns, into
       10 pF
   * - ``smp_data``
     - input delay 1,500 ns maximum, 2 ns minimum, against each edge of
       ``smp_clk``
   * - ``sts_busy``, ``sts_irq``
     - from flops on ``core_clk``, output delay 2 ns against ``core_clk`` at
       its pin, into 10 pF; in ``shift`` 28 ns like the scan outputs

Outputs use ``sg13g2_IOPadOut16mA``, which drives 10 pF in about 4.3 ns at the
slow corner. The host output path is then about 7 ns of the 12 allowed: the
``hst_clk`` pad and tree, clock to output, and the pad.

Resets
------

``rst_n`` clears every flop with a reset asynchronously. Each domain leaves reset
through its own two-flop reset synchronizer, so the core leaves reset on the
second ``core_clk`` edge after ``rst_n`` rises, the host side on the second
``hst_clk`` edge and the sample side on the second ``smp_clk`` edge, up to
13.1 us after the core.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the rest sees meanwhile
   * - ``rst_n``, core domain
     - configuration (to the reset values of the interface document), counters,
       column pointer, every unit's state, FIFO read and write sides in the core
     - the host side holds ``hst_in_ready`` low until the core is out of reset,
       through a synchronized ready flag, and sends nothing
   * - ``rst_n``, host domain
     - pad registers, framing, FIFO sides on ``hst_clk``
     - the core sees empty FIFOs and waits
   * - ``rst_n``, sample domain
     - capture and hold registers, toggle flag
     - the core sees no samples and the channelizer waits, with its column
       empty
   * - receiver reset packet
     - channelizer, search, candidate list and history, demodulator, Viterbi
       decoder and both soft-bit halves. A column that the channelizer has not
       yet asked the ring to write is dropped, and a running search is stopped.
       A report waiting in the decoder is dropped; one already being sent is
       finished
     - the host link, configuration, counters, ring contents and column pointer
       are kept, and the next host byte is taken as usual. With ``rx_enable``
       at 1 the channelizer goes on, with an empty column from the next sample.
       A column already asked for is written unless a ring clear holds the
       port. It is searched only if the ring grants its write in the cycle in
       which the receiver reset acts or later. If the grant came one or two
       cycles before, the column is written and not searched. If it came
       earlier, the reset stops a search of it that has not ended, and drops
       one that still waits behind another search

The ring and the pattern memory keep their contents through ``rst_n``, except
the word of a write, column write or ring clear that has not finished when
``rst_n`` falls, which is undefined. The reset clears the macros' enable
registers without regard to their clock, so it can cut such a write short.

Because every flop with a reset is cleared asynchronously, ``rst_n`` needs no
clock to act. Its minimum low time is 100 ns, which covers two ``hst_clk``
periods and nine core periods, so that a synchronizer that was half way through
its release is cleared with margin. The receiver reset takes one core cycle
after the packet's check byte.

Modes and scan
--------------

``func`` is normal use, with ``tst_mode`` and ``tst_scan_en`` at 0. In ``shift``
both are 1. Clock muxes behind wrappers, selected by ``tst_mode``, put every flop
on ``core_clk``: ``hst_clk`` and ``smp_clk`` are replaced, and the falling-edge
capture flops get their own mux after the clock inverter, so every flop shifts
on the rising edge. The reset synchronizers pass ``rst_n`` straight through while
``tst_mode`` is 1, so a pattern shifted through their flops cannot reset the
chains. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable
on ``tst_scan_en``.

Eight scan chains run from ``hst_in_data[n]`` to the ``hst_out_data[n]`` output
register, so every scan output pad is driven from a flop. No chain ends on a
synchronizer's first stage.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - spectrogram banks
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 8
     - 784.48 x 626.70
   * - FFT work buffer
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36
   * - Viterbi survivors
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - 784.48 x 118.78
   * - hopping patterns
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - 416.64 x 191.34
   * - soft bits
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 1
     - 236.80 x 191.34

The macros take 4.20 mm2. Each sits behind the wrapper ``sram_wrapper``, which
ties ``A_DLY`` to 1 and the BIST inputs to 0. Read access at the slow corner is
9.0 ns for a bank and 5.2 to 6.4 ns for the others. No logic sits between a
macro's data output and the register that takes it.

Floorplan
---------

Utilization is the final layout's standard-cell area, with the clock tree,
repair and ECO cells in and fillers and fill left out, over the core less the
macro footprints. Its target is at least 56%, and the die may take at most
9,684,000 um2. About 0.69 mm2 of cells after synthesis and scan, plus 15 to 20%
for the tree and repair, gives about 0.83 mm2, so the core is
4.20 + 0.83 / 0.56 = 5.68 mm2, or 2,384 um square. Three banks side by side with
two 15 um gaps need 3 x 784.48 + 30 = 2,383 um, so the bank grid just fits. With
the pad ring the die is 3,096 um square, 9,585,216 um2. The placed design, before
the tree and repair, sits about 10 points lower (50.3% placed against 60.5%
final in run signoff-packed), and the floorplan check holds it below 60%.

The banks form a 3 x 3 grid with the centre cell left for logic:

.. list-table::
   :header-rows: 1

   * - Row, top to bottom
     - West
     - Centre
     - East
   * - A
     - bank 0, R0
     - bank 1, R0
     - bank 2, R0
   * - channel 1
     - registers of banks 0 and 3, demodulator
     - registers of bank 1
     - registers of bank 2, Viterbi decoder (which spreads into the centre),
       256x64 on the back of bank 4
   * - B
     - bank 3, MX
     - search engine, soft-bit and pattern memories against the east side
     - bank 4, R0
   * - channel 2
     - 64x64 on the back of bank 3, channelizer, registers of bank 5
     - registers of bank 6
     - registers of banks 4 and 7, packet engine, host link at the east edge
   * - C
     - bank 5, MX
     - bank 6, MX
     - bank 7, MX

A macro in R0 has its pins at its bottom edge and in MX at its top, so banks 0 to
3 face channel 1 and banks 4 to 7 face channel 2. In the centre slot, the
soft-bit memory (MX) and the pattern memory (R0) stand back to back against the
slot's east side: the soft-bit memory at the top with its pins up to the
demodulator and decoder in channel 1, the pattern memory under it with its pins
down to the search engine. The slot's west part stays open from channel to
channel: 362.8 um of rows between the slot's west edge and the pattern
memory's keep-out, 377.8 um with the gap beside it. The banks block Metal1 to
Metal4 and Metal5 runs horizontally, so every vertical wire between the
channels must pass this corridor or the 15 um gap east of the slot. The
corridor also holds about half of the search engine, so the crossing wires
share its Metal2 with local routing. The FFT work buffer is R0 under bank 3
with its pins down into channel 2, and the survivor memory is MX over bank 4
with its pins up into channel 1. The two channels are about
252 um high. The centre slot touches both channels, so the select path from any
bank output register to the lanes crosses no macro. It is at most about 2.2 mm
long, from bank 2's far end through the corridor. The window select is done in two levels: 4:1 in each channel and 2:1 in the
centre slot.

Clock trees
-----------

``core_clk`` enters at the south pad and runs up the gap between banks 5 and 6
to a buffer at the mouth of channel 2, which drives channel 2's taps
and a second buffer in the middle of the slot corridor. That buffer drives the
taps of the centre slot and of channel 1. Each of the three regions has a
register tap, below which the tree builder makes the region's register tree,
and a gate tap, which feeds the region's clock gates, memories, test clock
muxes and bank branches through buffers of at most 8 loads. No tree wire
crosses a bank, so the placement estimates of the tree hold after routing.

Every clock pin is held to a 0.6 ns edge at every corner. The board's edge at
the clock pads, from the ``sg13g2_buf_4`` driver assumed at every port, is
0.53 ns at the slow corner, and the delay cells that balance the branches
(``sg13g2_dlygate4sd3_1``) give up to 0.48 ns. The tree's buffers and register
clock pins stay far below that, and the sign-off holds register clock pins to
150 ps at the typical corner.

Each bank has its own branch, which drives the bank's ``A_CLK`` and the clock
gate of its output registers, so the registers are clocked about 0.77 ns after
the bank and never before it. The other four memories are delayed to the same
lead. Register branches are balanced with delay cells to within 0.06 ns of the
latest, and the two status registers are clocked early by up to 0.3 ns to hold
their 2 ns board budget. Their scan links then get hold buffers in the flow,
which repairs hold with the scan enable free. ``hst_clk`` and ``smp_clk`` reach their registers
through their test clock muxes. Every tree net has a fanout of 8 or less.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner, 11.111 ns
   * - bank read to bank output register
     - 9.0 ns access, 5% derate, 0.33 ns uncertainty and setup leave about
       1.1 ns for wire and skew, so the register sits within 50 um of the pins
       and its clock arrives no earlier than the bank's
   * - bank output register to lane register
     - clock to output, 4:1 and 2:1 select, up to 1.7 mm of buffered wire, bin
       select and setup, about 4.5 ns
   * - Viterbi ACS
     - 16:1 mux, 10-bit add, compare, select, about 5 ns
   * - lane burst end
     - split over stages 6 and 7
   * - host output
     - about 7 ns of 12

The search needs 27,648 read cycles at 4 lanes and 16 of pipeline fill. Of the
37,820 cycles between columns it loses only the column write and ring clears, so
it ends with about 10,000 cycles to spare. The goal ``bench_search_cycles`` is
37,800.
