Verification
============

The chip testbench drives ``malambo_chip`` at its pins, written from the
interface document and the specification alone. It never looks inside the
design. Telegram reports are compared with the cases of the reference model in
``tests/cases``, and everything else that the host link returns is predicted by
the testbench itself from the packet rules.

You run it through sign-off, which builds it with Verilator and runs each entry
of the ``bench`` key of ``design.json``:

.. code-block:: sh

   signoff run signoff/malambo.toml --only design,bench

A single run can be repeated from its log folder, or by hand with the plusargs
below on the program that sign-off builds.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Use
   * - ``+test=NAME``
     - run to play (table below)
   * - ``+seed=N``
     - seed of the host and sample randomness, 1 by default
   * - ``+cases=DIR``
     - folder of the model's cases, ``tests/cases`` by default
   * - ``+watchdog_us=T``
     - simulated time after which the run fails, 12,000 us by default
   * - ``+trace``
     - print every host packet in both directions

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/malambo_tb.sv``
     - top: clocks, the chip as ``dut``, watchdog, and the pin monitors and
       drivers that run on the clock edges
   * - ``tb/malambo_pins.sv``
     - the chip pins and two strobes, one picosecond ahead of each rising edge
       of ``core_clk`` and ``hst_clk``
   * - ``tb/malambo_tb_pkg.sv``
     - packet types, error codes, status layout, packet builders and the file
       reader
   * - ``tb/host_agent.svh``
     - host link driver and monitor, chip packet parser and scoreboard
   * - ``tb/sample_source.svh``
     - sample bus driver: zero, noise or a case's ``samples.hex``
   * - ``tb/chip_tests.svh``, ``tb/chip_state.svh``
     - the runs, their common tasks and the status that the chip must report
   * - ``tb/tests_*.svh``
     - the runs by group: packets and idle rule, resets, model cases

Every run applies ``core_clk`` at the period that sign-off passes
(``+period_ns``, 11.111 ns), ``hst_clk`` at 40 ns and ``smp_clk`` at 6,566 ns,
each with its own phase. ``tst_mode`` and ``tst_scan_en`` stay at 0. Inputs
change inside their budgets: host inputs 2 to 16 ns after a rising edge of
``hst_clk``, sample data 2 to 1,500 ns after each edge of ``smp_clk``, both at
random points of that window. Outputs are sampled at the strobe just ahead of
each rising edge, so a byte moves exactly where valid and ready are both high at
the pins.

These checks hold in every run:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - chip packets
     - known type with its length, check byte sums to zero
   * - responses
     - bank data, status and error packets equal the predicted ones, in order
   * - telegram reports
     - equal to the expected set in any order, and none other
   * - output hold
     - a byte offered on ``hst_out_data`` stays, with ``hst_out_valid``, until
       it is taken
   * - reset
     - while ``rst_n`` is low ``hst_in_ready``, ``hst_out_valid``, ``sts_busy``
       and ``sts_irq`` are low, and ``hst_in_ready`` stays low at the first five
       ``hst_clk`` edges after ``rst_n`` rises (the host side leaves reset at the
       second edge, the core-ready flag crosses two flops and the pin is driven
       from a flop)
   * - interrupt
     - ``sts_irq`` was high before each telegram report reaches the host
   * - watchdog
     - every wait has its own limit, and the run has a limit in simulated time

Outputs are judged only once the first reset has acted, and the testbench
initializes every variable it owns, so a run behaves alike from any start state
of the netlist. Each run clears the ring and writes all 32 patterns before it
relies on their contents, because both memories start with random data in gate
level simulation.

Crafted detection
~~~~~~~~~~~~~~~~~

The idle, receiver reset and minimum reset runs need a detection that does not
depend on the model. Pattern 0 is written with 24 back-to-back bursts (distance
35 + 36 (23 - k) for burst k, base bin 0) and the other 31 patterns read only
the anchor columns, which the ring clear leaves at zero. Burst 0 has base bin 31
instead, so that from offset 17 on its bin lies above 47 and reads as zero. The six pilot columns
of the last burst hold I = 15, Q = 0 at bin 0, and ``threshold`` is 0. Each of
the five pilot pairs then gives x = 225, y = 0, turned to (0, -225) for equal
pilot bits, so the search finds exactly one candidate: pattern 0, offset 0, score
1,125, frequency sum (0, -1,125). Its report is compared in these fields. The
CRC flag and payload are not, since the data symbols are zero.

Model cases
~~~~~~~~~~~

A case is played as ``tests/cases/README`` describes: a reset, then its steps
in order, with the expected packets loaded at the start and compared as above.
Each host file is sent as one stream with ``hst_out_ready`` high. For a file sent
with the samples, the testbench starts ``samples.hex`` at the next rising edge of
``smp_clk`` but one and times the configuration packet so that its last byte is
taken 200 ns to 3 us after that edge, which it checks. The end step waits for
every expected packet, then for 500 more host cycles, and requires ``sts_irq``
to be low.

Ready entries left untaken
~~~~~~~~~~~~~~~~~~~~~~~~~~

The demodulator takes one ready entry at a time, and its ring reads wait while a
search runs, so an entry can stay ready and presented but untaken through a whole
search. The candidate list rule of the specification (Search engine, Candidate
list) makes no exception for such an entry. Case ``untaken`` checks this at the
pins and the search unit test at the unit's ports.

The detections of case ``untaken`` are made of pilots alone, as its
``info.txt`` lists. A one-shot search at anchor 700 finds one detection, which
the demodulator takes at once. Step 7 of the case tells the model that the
demodulator is still decoding it, so the four detections of the next one-shot
search, at anchor 1500, stay ready and untaken. The search at 1501 then finds a
better neighbour of one of them and three better detections, which displace all
four whichever entry is presented. The case expects the reports of the first
detection and of the four found at 1501, and a status with 5 detections taken, 0
dropped from a full list and 5 bad CRCs.

The search unit test plays the same shape with ``cand_take`` held low. Four
entries stay ready and untaken after a one-shot search at anchor 900. The search
at 901 removes one of them by a better neighbour and replaces the other three as
the lowest of a full list.

Because the specification leaves free which ready entry is presented and when,
the reference model does not follow the presented entry. At each count step it
lists the ready entries that left the list untaken since the last step, and the
testbench fails on a withdrawal of any other entry or on a second withdrawal of
one entry. The model also gives the number of withdrawals that are certain, and
the testbench fails when it sees fewer. A withdrawal is certain only after the
testbench has seen an entry presented, when every entry that was ready at that
point has left the list untaken with no take in between. Each presentation seen
counts once, so the scene at 900 and 901 requires one withdrawal, where the RTL
gives four. The testbench also fails when the fields of a presented entry change
while ``cand_valid`` stays high.

A take step takes every ready entry in the order in which the list presents
them and matches each against the ready entries of the model. It fails on an
entry that is not ready, on an entry taken twice, and on an entry not presented
within 100 cycles. A take in the cycle of a search start or of a detection is
placed only where exactly one entry is ready, so the presented entry is known.
In the untaken scene the only ready entry, found at 1600, is taken in the cycle
of the fourth detection of a one-shot search at 901. That detection finds the
list full and must enter the place of the taken entry.

A last scene gives a detection in the cycle after a withdrawal. Two entries of
pattern 1, at offsets 0 and 3, stay ready after a one-shot search at 500. In the
search at 501 offset 1 removes the entry at offset 0, and in the next cycle
offset 2 removes offset 1 and the entry at offset 3. The RTL presents the lowest
index first and waits for a cycle without a detection before it presents again,
so it withdraws the entry at offset 0 and never presents the one at offset 3. The
testbench prints how many detections came in the cycle after a withdrawal (1 at
each lane count). You run the test alone with ``make -C tests/unit/search``.

Both were seen to fail on these inputs, each a copy of the RTL with one change
in ``candidate_list``. The search unit test gives the same counts at 6, 4 and 8
lanes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Result
   * - candidate list that neither removes nor replaces the presented entry
     - ``oneshot`` stops on ``BENCH FAIL telegram report not in the expected
       set: 81 29 : dc 05 02 0a ca 08 ...`` (anchor 1500, pattern 2, offset
       10, the neighbour that must be removed). The search unit test gives
       200 passed, 7 failed, among them ``entry not ready: score 9835 pattern
       3 offset 9 anchor 900 ...`` and ``0 withdrawals of 4 entries that left
       the list, at least 1 expected``
   * - place of an entry taken in the cycle of a detection not free for it
     - search unit test: 209 passed, 3 failed, namely ``list_count 3, expected
       4``, ``entry not presented: score 15088 pattern 28 offset 20 anchor
       901, 3 of 4 taken`` and ``dropped 1, expected 0``
   * - presented entry never withdrawn
     - search unit test: 204 passed, 3 failed, among them ``presented entry
       changed before it was taken`` and ``0 withdrawals of 4 entries that
       left the list, at least 1 expected``

The search unit test alone was also seen to fail on these inputs, which reach
the checks that the inputs above leave untouched:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Result
   * - ``cand_take`` ignored
     - 93 passed, 117 failed, first ``entry taken twice: score 1531 pattern 3
       offset 8 anchor 1000 ...``
   * - no entry ever presented
     - 112 passed, 95 failed, first ``entry not presented: score 1531 pattern
       3 offset 8 anchor 1000, 0 of 4 taken``
   * - presentation also withdrawn in every cycle of a detection
     - 212 passed, 6 failed, first ``withdrawn entry never left the list while
       ready: score 10024 pattern 14 offset 8 anchor 1800`` and then
       ``withdrawn entry withdrawn twice`` for the same entry
   * - presentation started in the cycle of a detection that removes the
       entry
     - 209 passed, 3 failed, first ``entry not ready: score 10612 pattern 1
       offset 3 anchor 500 ...``

Two copies that present the ready entries in another order pass with 209
passed, 0 failed at every lane count. One presents the highest index first and
the other the highest score first.

Runs
----

Simulated time and processor time are for one run on this machine.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 9 9

   * - Run
     - What it checks
     - Covers
     - Simulated
     - CPU
   * - ``workload``
     - Case ``workload``: a preloaded telegram is found while three columns
       stream from the sample bus at the real sample period, with a second
       detection that decodes with a bad CRC. Prints ``FIGURE search_cycles``,
       the longest time ``sts_busy`` was high, in core cycles. All eight banks
       of the three streamed columns are read back and compared bit for bit
       with the model. Its activity is the one for power.
     - R3, throughput goal, M1
     - 2.5 ms
     - 3.8 s
   * - ``offsets``
     - Cases ``offsets`` (sub-bin offsets 0, 1/6, 1/3 and 1/2, one report each),
       ``half_symbol`` (one report for a telegram half a column late) and
       ``bad_crc``.
     - R1, R2, R9
     - 7.0 ms
     - 6.3 s
   * - ``oneshot``
     - Cases ``back_to_back`` (two detections decoded one after the other),
       ``neighbour`` (the better candidate comes second, one report),
       ``noise_only`` (no report), ``history_turn`` (a repeated one-shot
       search reports twice) and ``untaken`` (ready entries untaken through a
       search are removed or replaced).
     - R3, R12, S3, S5, candidate list
     - 9.2 ms
     - 8.6 s
   * - ``packets``
     - Round trips of bank write and read; wrong check bytes, lengths other
       than the type's and unknown types, each answered with its error and
       changing nothing; a 200-byte payload of whole packets read as one packet;
       gap rule at exactly 255 (kept) and 256 (aborted) idle cycles, after the
       type byte and before the check byte; status counters; twelve bank writes
       against a running search with the host pausing while ``hst_in_ready`` is
       low, none aborted and all read back; case ``packet_errors``. Host idles
       and output stalls are random.
     - R10, R11, S2
     - 0.5 ms
     - 0.5 s
   * - ``idle``
     - Pattern write, column pointer load, ring clear and one-shot search
       refused with a busy error while the receiver is enabled, while a search
       runs and while a detection is in the demodulator; accepted and acted on
       once idle. Eleven crafted detections at offsets 0, 2 to 22 of one search
       (none are neighbours): the list keeps the best four, the weakest, last
       one is dropped and counted. Pattern write and pointer load behind a
       running ring clear. With the receiver streaming, offsets 4 and 6 found
       at one anchor are pending when offset 5 scores higher one column later,
       and that better neighbour must take the place of both. After a receiver
       restart at the same anchor the history must drop its repeat.
     - S1, candidate list, history
     - 3.8 ms
     - 3.9 s
   * - ``rx_reset``
     - Receiver reset packet in mid-search and in mid-decode, each followed
       back to back by a status request: search stopped, detection dropped, no
       report, pointer, counters and configuration kept; with the receiver
       enabled, the enable is kept and the next column starts a search. A
       receiver reset at each of 100 host cycles after a one-shot search start,
       over the ends of the first two candidates, with every candidate above
       the threshold: the list stays empty and the chip idle. Case
       ``rx_reset``.
     - receiver reset
     - 4.4 ms
     - 4.3 s
   * - ``reset_traffic``
     - ``rst_n`` during a search with the receiver streaming and bank traffic in
       both directions, then again with responses held in the output FIFO. A
       status request waits at the pins through each reset and must be taken
       and answered with the reset status. The receiver then starts again from
       column 0.
     - chip reset in traffic
     - 0.9 ms
     - 0.9 s
   * - ``reset_min``
     - 100 ns ``rst_n`` at seven phases of ``hst_clk``, during a search, and at
       twelve points around a receiver reset packet, from before its first byte
       to after it took effect; then a crafted search end to end.
     - minimum reset length
     - 0.7 ms
     - 1.3 s
   * - ``reset_sweep``
     - 100 ns ``rst_n`` at each of 41 host cycles after a status request and at
       four phases within the cycle, so that the reset meets the request and its
       answer at every stage of both FIFOs, with and without output stalls.
     - R11, reset across the FIFOs
     - 0.6 ms
     - 0.7 s
   * - ``reset_random``, seeds 1 and 2
     - Random host traffic (every packet type, errors, truncations, receiver on
       and off, one-shot searches) predicted by a model of the packet rules,
       with ``rst_n`` of random length and phase in the middle of it, six
       times, each followed by an access in the first cycle after the reset.
     - reset from a random state
     - 1.5 ms, 0.9 ms
     - 1.6 s, 1.4 s

The eleven runs take about 33 s of processor time together, run one after the
other on this machine. Beside coverage and mutants, with 4 jobs and the layout
flow running on the same machine, they took 46 s, and sign-off noted that runs
over 40 s in all make gate-level simulation and mutants slow.

Per-bin clip run
~~~~~~~~~~~~~~~~

The per-bin clip ECO adds the run ``clip`` to the bench of the patched copy
only. ``eco/tb.patch`` adds it to the ``bench`` key of the copy's
``design.json``, with three cases that you regenerate with
``python3 model/make_cases.py --clip DIR``. ``clip_off`` and ``clip_levels``
play the clip scene of the specification (Search engine, Per-bin clip): a
telegram at anchor 1500, pattern 3 and offset 3, preloaded through 1,639 bank
writes under a tone of 1,500 LSB at bin 44.3, then one-shot searches at anchor
1500. The frozen cases and their README stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Case
     - Searches
     - Model result
     - Own check of the testbench
   * - ``clip_off``
     - one at ``clip_level`` 0
     - four reports with a bad CRC (patterns 28, 31, 5 and 18)
     - no report of pattern 3 and none with a good CRC
   * - ``clip_levels``
     - at level 4, with a configuration for level 0 taken while it runs,
       then at levels 0, 1 and 15 over the same banks
     - the telegram alone, then the four interferer reports, no detection,
       and four interferer reports again
     - the first report is the telegram with a good CRC and the payload
       "clip telegram" filled with "." to 27 bytes, and no other report has
       a good CRC
   * - ``clip_lanes``
     - one at level 6 over four telegrams at anchor 600 (patterns 20 to 23,
       offsets 4, 9, 14 and 19)
     - the four telegrams, each with a good CRC
     - four reports with a good CRC whose offsets fall in the four lanes

Level 4 is the level that the rule of the specification gives for this scene.
The decoder's choice between equal path metrics is left free, and it changes
the payload of some interferer reports, which fail their CRC in every case.
The generator therefore writes ``expect.mask`` beside ``expect.hex``, with 00
for each byte on which the model's variants disagree, and it stops when they
disagree anywhere but in the payload of a report with a bad CRC. The testbench
does not compare those bytes. Neither scene case requests a status, because the
count of detections dropped from a full list depends on the order in which
lanes that end together offer their detections.

In ``clip_levels`` only lane 3 reports at an even level (the telegram at
offset 3, level 4), because the other lanes' candidates stay below the
threshold there. With four lanes, lane l takes the offsets l, l + 4 and so
on, so ``clip_lanes`` places one telegram in each lane and searches at level
6, where every telegram's pilots exceed the level on the positive side. The
generator checks that saturating positive values at 7 instead of 6 would
change each of the four scores. This catches the mutant that the ECO's
sign-off left alive, ``search_clip_level[0]`` stuck at 1 in the positive
saturated value of lane 1's clip.

To run it, build the bench from the copy that ``eco/apply.sh OUT`` writes and
start it from ``OUT/src`` with ``+test=clip``. On the patched copy all twelve
runs pass, ``clip`` in 8.8 ms of simulated time and about 8 s of processor
time, of which ``clip_lanes`` takes 2.9 ms and about 3 s. Without
``clip_lanes`` the twelve took about 32 s together. Played without
``expect.mask``, ``clip`` passes as well, so the RTL breaks ties as the model
does by default.

The run was seen to fail on these inputs:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - frozen RTL, which ignores byte 9
     - ``clip_levels`` fails on an interferer report where the model expects
       the telegram
   * - patched RTL with the lanes fed from the configuration register instead
       of the copy taken at the search start
     - the same failure, because the level-0 configuration reaches the first
       search
   * - ``clip_off`` played in place of ``clip_levels``
     - the own check fails: the search at the derived level did not report
       the telegram
   * - ``clip_levels`` played in place of ``clip_off``
     - the own check fails on the telegram's report
   * - ``expect.mask`` one line short
     - the case stops before its first step
   * - patched RTL with bit 0 of the positive saturated value stuck at 1 in
       lane 1's clip alone
     - ``clip_off`` and ``clip_levels`` pass, and ``clip_lanes`` fails on the
       report of pattern 21 at offset 9 (score 4,355 where the model expects
       4,081)
   * - the same fault in lane 0, 2 or 3 alone
     - ``clip_lanes`` fails on that lane's telegram. Lane 3 fails
       ``clip_levels`` first, on the telegram's score

Results
-------

The figures below are for the RTL and testbench as committed, with the default
draw of mutants. Every command runs from the root of the checkout, and each wall
time is for ``-j 6`` on this machine.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``signoff run signoff/malambo.toml --only lock,design,bench``
     - 16 of 16 bench items, ``bench_search_cycles`` 27,662
     - 24 s
   * - ``signoff run signoff/malambo.toml --only coverage --out build/verif/coverage``
     - lines 100 % (1,673 of 1,673), branches 100 % (716 of 716)
     - 30 s
   * - ``signoff run signoff/malambo.toml --only mutants --out build/verif/mutants``
     - 28 of 30 caught (93.3 %), control 19 of 20 (95 %)
     - 5 min
   * - ``signoff run signoff/malambo.toml --only lock,design,bench,coverage,mutants``
     - all five pass
     - 4 min 54 s

Bench
~~~~~

All eleven runs pass. The workload run reports a longest search of 27,662 core
cycles at 4 lanes, against the goal of 37,800. The two faults that the first
runs found, a running ring clear counted in the idle rule and detections of one
offset group displacing each other in the candidate list, are fixed in the RTL.

Coverage
~~~~~~~~

The first coverage run already passed, with four places missed:

.. code-block:: text

   rtl/candidate_list.sv:196  candidate_list  elsif     end else if (remove[i]) begin
   rtl/candidate_list.sv:334  candidate_list  if        if ((history_place[h] != FAR) & move_near & ...
   rtl/demodulator.sv:239     demodulator     cond_then assign ring_symbol = zero_bin ? 10'd0 : ...
   rtl/packet_engine.sv:151   packet_engine   else      if (!in_mark) begin

The first three are now reached by the tests that the run table lists: the
streaming list test of ``idle`` removes an entry that does not take the new
detection, and its repeat search keeps a history entry near the next anchor,
while burst 0 of the crafted pattern reads a bin above 47. The last cannot be
reached. The host link writes an abort mark only while its own framing is inside
a packet, and the packet engine follows the same framing over the same bytes,
so a mark never meets a type byte. It is excluded in ``signoff/malambo.toml``,
which takes both arms of that ``if`` (2 branch points) out of the count.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Now
   * - lines
     - 99.76 % (1,661 of 1,665)
     - 100 % (1,673 of 1,673)
   * - branches
     - 99.44 % (710 of 714)
     - 100 % (716 of 716)

Mutants
~~~~~~~

The first mutant run could not judge a mutant. With no mutant on, ``workload``,
``offsets``, ``oneshot`` and ``rx_reset`` failed on the RTL as Yosys reads it,
because every telegram decoded with a bad CRC:

.. code-block:: text

   error run: with no mutant on, run test=workload of malambo_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL telegram report not in the expected set: 81 29 : fd 07 00
   09 90 19 00 23 13 00 a9 0c 00 00 63 1d 98 ...

The soft-bit memory sets its write mask with ``ram_mask[4 * pending_lane +: 4]
= 4'hF``. The mutant flow writes this as a part-select of the constant 4'hF at
the offset -4 times ``pending_lane``, and Verilator takes a negative offset as 0,
so nibbles 1 to 3 of every soft-bit word stay unwritten. The demodulator read
through the same Yosys script fails its unit test (14 passed, 5 failed, soft
words such as 0003 where e323 is expected), while the RTL passes it (19 passed).
The Viterbi decoder read the same way passes its own unit test. The RTL is
correct, so ``demodulator_soft_memory`` is simulated as written
(``[[mutants.keep]]`` in ``signoff/malambo.toml``, with the reason), and the
demodulator unit test stands in for mutants inside it. Writing the mask as a
shift of ``16'hF`` would remove the need for that entry.

The next run, with the same draw, caught 25 of 30 and 19 of 20. Three of the
survivors were answered with new checks, and the run after them catches 28 of 30
and 19 of 20. Mutants 9 and 105 were proved to change no output and were
replaced.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Mutant
     - Change
     - Why the bench missed it
     - Caught now by
   * - 7
     - ``fft_butterfly.sv:62``, bit 1 of the captured ``b_i`` inverted
     - The workload read back one bank of each streamed column, and the bins
       that the change moves lie in other banks
     - ``workload``, which reads all eight banks of the three columns
   * - 17
     - ``search_burst_end.sv:131``, ``~rx_reset`` stuck at 0 in ``mag_valid``
     - No receiver reset met the last burst of a candidate, where the stale
       magnitude completes a detection after the reset
     - ``rx_reset``, the sweep of receiver resets over two candidate ends
   * - 19
     - ``reset_sync.sv:13``, first stage of the host reset synchronizer stuck
       at 1
     - ``hst_in_ready`` then rises one edge early, still after the fourth edge
       that the bench checked
     - every run, which now requires ``hst_in_ready`` low at the first five
       edges

Three survivors remain:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why it remains
   * - 14
     - ``packet_counter.sv:15``, bit 9 stuck at 0 in the saturation test of the
       list-full counter
     - It shows only at 0xFFFF, after 65,535 detections dropped from a full
       list, each of them a search of 27,648 cycles.
   * - 15
     - ``clock_gate.sv:10``, test enable of a Viterbi metric bank clock gate
       stuck at 0
     - It shows only with ``tst_scan_en`` at 1, which the interface keeps at 0
       in use, and the proof that would set it aside did not finish on a design
       of this size. It belongs to the scan shift simulation through every chain,
       which is not written yet.
   * - 104 (control)
     - ``spectrogram_ring.sv:55``, ``clear_busy | col_grant`` stuck at 1, so
       every bank reads in every cycle without a write
     - No output changes. Each reader (search, demodulator, host) takes
       ``bank_q`` exactly three cycles after its grant, and a read granted
       later reaches the output register a cycle after that, so only power
       differs. The proof did not finish, because the banks are cut out.

Each new check was seen to fail once. On the mutant netlist, mutant 7 fails
``workload`` (``response mismatch: 82 0b : 00 00 02 1f 90 80 ...``), mutant 17
fails ``rx_reset`` (a status with one list entry and not idle) and mutant 19
fails ``reset_min`` (``hst_in_ready is high at host edge 5``). With the branch
that frees a removed entry taken out of a copy of ``candidate_list.sv``,
``idle`` reports the pending offset 6 at anchor 1148. With the history shift
taken out, the repeat search gives a second detection and the status check
fails. The bin above 47 is read only for coverage, since the report fields that
it changes (CRC flag and payload) are not compared in crafted reports.

Own checks
----------

Sign-off traces no scan chain, judges no current density, no clock-path slew
and no bank clock rule, and does not hold the layout to the floorplan's
utilization. The scripts in ``scripts/own`` do. You run them all on the final
database and netlist, after sign-off has written its SPEF and its ``ir``
tables:

.. code-block:: sh

   scripts/own/run_all.sh build/flow/final/malambo_chip.odb \
     build/flow/final/malambo_chip.v build/signoff/malambo

The three paths can also be given as ``ODB``, ``NETLIST`` and ``SIGNOFF``, and
the flow's folder as ``BUILD``. Without them the final files are used. Each
check prints its progress and keeps its log in ``build/own``. The last line is
``N passed, N failed``, and the script exits with 0 only when every check
passes. A check whose input is missing fails.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Check
     - Script
     - Passes when
   * - ``scan``
     - ``scan_shift.sh``
     - With ``tst_mode`` and ``tst_scan_en`` at 1 and ``core_clk`` at 20 MHz,
       each ``hst_out_data[n]`` repeats ``hst_in_data[n]`` after exactly the
       length of chain n, first for a 0101 pattern and then for random bits,
       and the eight lengths add up to the flops of the netlist.
   * - ``reset``
     - ``reset_states.sh``
     - With all three clocks running and ``tst_mode`` at 0, ``rst_n`` is low
       for 100 ns and a status request follows. From the release on,
       ``hst_in_ready``, ``hst_out_valid``, ``sts_busy`` and ``sts_irq`` are
       never unknown, nor is ``hst_out_data`` while ``hst_out_valid`` is high,
       and the whole status answer arrives.
   * - ``current``
     - ``supply_current.py``
     - Every segment of sign-off's ``ir/NET.current.csv`` carries at most the
       ``DCCURRENTDENSITY AVERAGE`` of its layer in the technology LEF: its
       current over the width of the widest shape of the net under both ends,
       or over the cuts of its via. A segment on no shape of the net fails.
   * - ``slew``
     - ``clock_slew.sh``
     - The slew at every pin of a clock net (pads, buffers, delay cells,
       gates, muxes, clock pins) is within the SDC's
       ``set_max_transition -clock_path`` for its clocks, 0.6 ns, at each
       corner and mode. An SDC without that limit fails the check.
   * - ``latency``
     - ``clock_latency.sh``
     - At each corner, the clock of every bank output register arrives no
       earlier than its bank's ``A_CLK``. The script also prints the insertion
       delay at the host, status and sample port registers and at the SRAM
       clock pins. Their skew is judged by sign-off's ``clocks`` check.
   * - ``floorplan``
     - ``scripts/check_floorplan.py``
     - The CI floorplan and scan check passes on the final database, with
       the final utilization at least 56%, the die within 9,684,000 um2 and
       every region's density within 75%. The placed figure is shown beside
       it.
   * - ``pads``
     - ``pad_table.py``
     - ``doc/pads.rst`` equals the table generated from the database.

Both simulations take their cell models from the kit's typical Liberty, read
by Yosys, and the SRAMs from the PDK's models with ``FUNCTIONAL``. Yosys makes
no model of the clock gate, whose Liberty function is a statetable, so
``tests/cases/own/sg13g2_slgcp_1.v`` gives it. The scan run uses Verilator, the
reset run Icarus in four states. The timing scripts load one corner in each
OpenROAD session, with sign-off's ``parasitics/CORNER.spef``. Where that file
is missing, they estimate parasitics from placement and say so.

The chip is flat, so there is no timing across a hierarchy to check, and its
IR drop limit is not shared between levels.

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Check
     - Bad input
     - Result
   * - ``scan``
     - placed netlist with the scan input of one flop of chain 0 tied to 0
     - chain 0 reported broken
   * - ``reset``
     - placed netlist with the D pin of the ``sts_busy`` register left open
     - ``sts_busy`` unknown from the first ``core_clk`` edge after the release
   * - ``current``
     - ``tests/cases/own/supply_current``, a hand-made VDD table with 20 mA/um
       on a TopMetal2 strap
     - that segment at 125% of the 16 mA/um limit
   * - ``slew``
     - SDC with ``set_max_transition -clock_path 0.15 [all_clocks]`` added;
       the limit 0.2 ns on run signoff-packed's final layout; an SDC without
       the limit
     - 6,747 to 6,758 clock pins over the limit at each corner and mode of
       the placed database, which has no tree; 110 pins over at slow in
       ``func``; the check stops and fails
   * - ``latency``
     - placed database with twelve delay cells in front of bank 0's ``A_CLK``
     - bank 0 clocked 7.3 ns after its registers at the slow corner
   * - ``floorplan``
     - run signoff-packed's placed database given as the final one
     - final utilization 50.3%, under 56%
   * - ``pads``
     - placed database with the ``sts_irq`` bond pad on no net, and a table
       with one coordinate changed
     - the generator stops, and the comparison shows the line
   * - crossing rules (``make sdc-check``, in CI)
     - the placed database with a register on ``hst_clk`` planted in front
       of one on ``core_clk``
     - the SDC stops: 1 endpoint on ``core_clk`` reached from ``hst_clk``
       registers that are neither held nor synchronized
   * - clip level's early run (``make clip-early``, in CI)
     - a copy of ``constraints/clip.sdc`` that names ``burst_total_q`` in
       place of the lane register ``burst_sum_q``
     - the SDC stops (196 lane registers, the clip's RTL has 248), and
       ``sdc``, ``constrained`` and ``exceptions`` fail
   * - ``eco/count_changes.py``
     - run signoff-packed's final database against run signoff-closure's
     - 1,405 changed instances (2.61%), over the bound

On the placed database, with a netlist written from it, the checks give:

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Check
     - Result
     - Time
   * - ``scan``
     - pass, eight chains of 810 flops, 6,480 in all
     - 32 s
   * - ``reset``
     - pass, status answer ``83 14 04 00 ... 00 65``
     - 8 s
   * - ``current``
     - fails, since sign-off's ``ir`` tables exist only for the final database
     - 1 s
   * - ``slew``
     - pass, no clock-path limit in the SDC
     - 0 s
   * - ``latency``
     - pass, with parasitics estimated from placement and no tree
     - 19 s
   * - ``floorplan``
     - fails, utilization 50.8% against 56 +- 4%
     - 6 s
   * - ``pads``
     - pass
     - 1 s

The current check was also run on a table that OpenROAD's own
``analyze_power_grid`` wrote for VDD of the placed database, at the typical
corner with the timer's default activity and the grid fed at its top straps,
so the figures are estimates. The worst segment was a Metal1 rail at
1.02 mA/um against 1 mA/um, next to a TopMetal1 strap, and every other layer
stayed below 40% of its limit.
