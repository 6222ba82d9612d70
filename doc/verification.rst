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
     - the runs, their helpers and the status that the chip must report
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
       and ``sts_irq`` are low, and ``hst_in_ready`` stays low at the first four
       ``hst_clk`` edges after ``rst_n`` rises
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
the anchor columns, which the ring clear leaves at zero. The six pilot columns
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
       the longest time ``sts_busy`` was high, in core cycles. Its activity is
       the one for power.
     - R3, throughput goal, M1
     - 2.3 ms
     - 2.0 s
   * - ``offsets``
     - Cases ``offsets`` (sub-bin offsets 0, 1/6, 1/3 and 1/2, one report each),
       ``half_symbol`` (one report for a telegram half a column late) and
       ``bad_crc``.
     - R1, R2, R9
     - 6.4 ms
     - 5.1 s
   * - ``oneshot``
     - Cases ``back_to_back`` (two detections decoded one after the other),
       ``neighbour`` (the better candidate comes second, one report),
       ``noise_only`` (no report) and ``history_turn`` (a repeated one-shot
       search reports twice).
     - R3, R12, S3, S5
     - 6.5 ms
     - 7.6 s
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
     - 0.4 ms
     - 0.4 s
   * - ``idle``
     - Pattern write, column pointer load, ring clear and one-shot search
       refused with a busy error while the receiver is enabled, while a search
       runs and while a detection is in the demodulator; accepted and acted on
       once idle. Eleven crafted detections at offsets 0, 2 to 22 of one search
       (none are neighbours): the list keeps the best four, the weakest, last
       one is dropped and counted. Pattern write and pointer load behind a
       running ring clear.
     - S1, candidate list
     - 1.0 ms
     - 1.5 s
   * - ``rx_reset``
     - Receiver reset packet in mid-search and in mid-decode, each followed
       back to back by a status request: search stopped, detection dropped, no
       report, pointer, counters and configuration kept; with the receiver
       enabled, the enable is kept and the next column starts a search; case
       ``rx_reset``.
     - receiver reset
     - 3.6 ms
     - 3.2 s
   * - ``reset_traffic``
     - ``rst_n`` during a search with the receiver streaming and bank traffic in
       both directions, then again with responses held in the output FIFO. A
       status request waits at the pins through each reset and must be taken
       and answered with the reset status. The receiver then starts again from
       column 0.
     - chip reset in traffic
     - 0.9 ms
     - 0.8 s
   * - ``reset_min``
     - 100 ns ``rst_n`` at seven phases of ``hst_clk``, during a search, and at
       twelve points around a receiver reset packet, from before its first byte
       to after it took effect; then a crafted search end to end.
     - minimum reset length
     - 0.6 ms
     - 0.5 s
   * - ``reset_sweep``
     - 100 ns ``rst_n`` at each of 41 host cycles after a status request and at
       four phases within the cycle, so that the reset meets the request and its
       answer at every stage of both FIFOs, with and without output stalls.
     - R11, reset across the FIFOs
     - 0.6 ms
     - 0.5 s
   * - ``reset_random``, seeds 1 and 2
     - Random host traffic (every packet type, errors, truncations, receiver on
       and off, one-shot searches) predicted by a model of the packet rules,
       with ``rst_n`` of random length and phase in the middle of it, six
       times, each followed by an access in the first cycle after the reset.
     - reset from a random state
     - 1.2 ms, 0.8 ms
     - 0.9 s, 0.6 s

The eleven runs take about 23 s of processor time together on an idle machine,
and up to about 35 s when other jobs share it.

Results
-------

On the RTL as it stands, eight runs pass and three fail, for two causes.

The chip counts a running ring clear as not idle, while the interface document
defines idle without it. A pattern write or column pointer load sent right
after a ring clear is therefore refused with a busy error. This stops
``workload`` and ``offsets`` in the host file that preloads a case:

.. code-block:: text

   workload  BENCH FAIL response mismatch: 84 02 : 05 06 (at 140383.699 ns)
   offsets   BENCH FAIL response mismatch: 84 02 : 05 06 (at 3504943.699 ns)

Detections of one offset group that are not neighbours displace each other in
the candidate list. The crafted search of ``idle`` reports offsets 4, 10, 16
and 22 (the last of each group) instead of the best four, 14, 16, 18 and 20:

.. code-block:: text

   idle      BENCH FAIL telegram report not in the expected set: 81 29 : 6c 07 00 04 b4 00 00 ...
             (at 1025903.699 ns)

With the model's host files reordered by hand so that the ring clear follows
the pointer load, ``workload`` and ``offsets`` pass. The ``workload`` run then
reports a longest search of 18,448 core cycles against the goal of 37,800.
