Release 1.0 runs
================

Release 1.0 is the design of commit eec8f32. Run ``release-1.0-clean``
built both levels from a clean checkout of it and ran their sign-off (last
section). The sections before it record the runs that led there, starting
with the base level (``signoff/malambo.toml``, run ``release-1.0``) and the
clip ECO level (``signoff/malambo_eco.toml``, run ``release-1.0-eco``). Both layouts and
both runs come from the files of commit 77662cc, in a checkout whose build
folder kept the content-stamped stages of earlier runs, so that a stage was
redone only where its inputs' content had changed. Each row in
``runs/runs.csv`` names the run, and ``signoff run --record`` wrote the
figures to ``runs/signoff.csv``. The steps were those of ``make signoff``,
run one after the other: the base layout, its sign-off with ``-j 8`` and its
own checks, then the clip level's layout, its sign-off and own checks and the
change count. The base layout and its sign-off ran at commit 3e965c2, whose
flow, constraints, design and sign-off files are those of 77662cc (later
commits changed only make targets for views and excerpts, the views script,
the copy step of the clip ECO, and documents).

.. image:: malambo_routed.png

Base level: run release-1.0
---------------------------

What changed since run signoff-closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three ECO passes ran again from the routed database with commit
755375a: each net is judged by the slowest of its load pins, not its
driver's pin, and SRAM outputs above 90% of their 64 fF are buffered. The
placement, tree and route stages were reused from signoff-closure (their
inputs were unchanged).

The functional pass began at setup -1.284 ns, took 207 drivers (138 load
groups beyond 300 um, 90 repeaters), changed 798 cells and routed 1,360 nets
again, to 0 violations. The slow-edge pass took 52 drivers and changed 201
cells; the shift pass took 3 drivers (among them the pattern memory's
``A_DOUT[8]``) and changed 121. The last pass's own extraction gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at slow
     - Hold at slow
     - Hold at fast
   * - ``func``
     - +0.0214 ns
     - +0.0850 ns
     - +0.0601 ns
   * - ``shift``
     - +3.3378 ns
     - +0.0850 ns
     - +0.0601 ns

The final database has 50,193 cells and 886,656 um2 of cell area (54,378
placed instances with antenna diodes, 909,435 um2, as the sign-off counts
them).

Sign-off
~~~~~~~~

Verdict: SIGNOFF FAIL, with 27 checks passed, ``routing`` open on its
``tool:`` row, and one failing item: ``electrical`` failed only on its
``pending/*`` item, "nothing fails under the pending row malambo:electrical:
remove the row". Every slew, capacitance and fanout item of ``electrical``
passed in both modes at all three corners (0 pins over), and so did
``port_buffers``. The ``rtl`` check passed all 7 items in this full run and
noted that nothing failed under the row ``malambo:rtl``. Both rows are now
removed from ``signoff/pending``. The run has not been repeated with the
shorter list, so the verdict that this list gives, SIGNOFF OPEN with the
``routing`` row alone, has not been printed by a full run.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - ``func``, slow
     - +0.0214 ns, ``u_viterbi.cycle[0]`` to bank 0's ``metric_out[384]``
     - +0.0850 ns
   * - ``func``, typical
     - +3.779 ns, ``sts_busy`` register to its pad
     - +0.068 ns
   * - ``func``, fast
     - +5.302 ns
     - +0.045 ns
   * - ``shift``, slow
     - +3.338 ns, ``rst_n`` to ``g_slot[5].value[1]``
     - +0.085 ns
   * - ``shift``, typical
     - +6.579 ns
     - +0.068 ns
   * - ``shift``, fast
     - +8.398 ns
     - +0.038 ns

The paths' ends and the port budgets are in ``runs/release-1.0_reports.rst``.

Before and after, for the items that signoff-closure left open:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-closure
     - release-1.0
   * - slews over at slow
     - 5, at the inputs of the ECO's long-wire buffers (worst
       ``slew_buffer21691/A`` 3.143 ns against 2.507)
     - 0 at every corner and mode (those buffers were made by the earlier
       ECO build and are not in this one)
   * - survivor memory ``A_DOUT[1]``, ``A_DOUT[32]`` capacitance
     - 67.32 and 65.65 fF (limit 64)
     - no pin over its limit
   * - ``rtl`` in the full run
     - 1,385 of 6,520 registers reported different
     - 7 of 7 items pass (6,469 of 6,542 registers proved, 73 compare
       points on 64 random runs of 20,000 cycles)
   * - setup, func at slow
     - +0.0116 ns
     - +0.0214 ns
   * - worst hold
     - +0.030 ns (shift, fast)
     - +0.038 ns (shift, fast)

Clocks: port-register spread at slow 0.459 ns for ``core_clk``, 0.308 ns for
``hst_clk``, 0.471 ns for ``smp_clk``; register clock slew 134 ps at typical;
mean ``core_clk`` insertion 2.895 ns at slow. IR drop 0.111% (1.33 mV) on VDD
and 0.167% (2.00 mV) on VSS. Power 13.87 mW on the bench workload. DRC 0,
LVS, antenna, grid, crossings, gate-level simulation (22 of 22), mutants
(93.3% and 95.0%), coverage (100% lines and branches), bench, equivalence
and the die goal passed. Wire length 3,827,066 um, 0 router violations.

The earlier full run's ``rtl`` failure (signoff-closure) has no cause found:
the same check on the same kind of inputs passed alone then and in this full
run now. It is noted here, as seen once.

Own checks
~~~~~~~~~~

8 of 8 passed (``make own-checks``): scan shift through all 8 chains, reset
states (0 unknown control outputs), current density (0 segments over; worst
VSS Metal1 23% of its limit), clock slew (worst 0.531 ns at the
``core_clk`` pad at slow, limit 0.6; 11,660 clock pins in ``func``), SRAM
clock latency (clock pins 2.08 to 2.38 ns at slow), floorplan (final
utilization 61.2%, placed 50.3%, die 9,585,216 um2), signal layers (50,666
routed nets, none above Metal5) and the pad table against ``doc/pads.rst``.

A second run of the base sign-off, with the shorter pending list, was
started twice and stopped by the kernel both times for want of memory: once
at 44.6 GB beside the clip insertion (4.5 GB), and once alone with ``-j 8``
at 49.0 GB, after ``power`` had passed. The first run of this record had
passed alone with ``-j 8``. So the verdict with the shorter list is still
not shown by a full run then.

A third start, alone with ``-j 6`` at commit bf488a5 (row
``release-1.0-again``; the layout, design, constraints and sign-off files
unchanged), ran to the end in 96 minutes: SIGNOFF OPEN, with 28 checks
passed and ``routing`` open on its ``tool:`` row alone. Its figures equal
those above (setup +0.021 ns, hold +0.038 ns, IR 0.167%, power 13.87 mW;
``runs/signoff.csv`` did not change). The own checks, run again on its
output, passed 8 of 8.

Clip ECO level: run release-1.0-eco
-----------------------------------

.. image:: malambo_eco_routed.png

The clip level's final layout (``make clip`` at commit 0382778; the
picture is the one that its finish stage writes).

The machine was replaced before this run, so ``make final`` first rebuilt
the base layout from the committed files (3444c0d's flow and sign-off
files): 54,378 standard cells and 3,827,066 um of wire, as in release-1.0,
and its final stage's picture equals ``runs/malambo_routed.png`` byte for
byte.
``make clip`` with commit 0382778 then built the clip level on it
(``runs/eco_clip.rst``), and ``signoff run signoff/malambo_eco.toml -j 6
--record`` ran alone with the files of commit 85e5404. The kernel stopped it
at 49.0 GB after 21 checks had given their verdicts, so it wrote no
``report.json`` and no figures to ``runs/signoff.csv``:

- passed (17): lock, design, size, placement, structure, grid, crossings,
  bench (17 of 17, the interferer run ``clip`` among them), antenna,
  equiv, parasitics, electrical (19 of 19, no pin over its slew,
  capacitance or fanout limit), corners, exceptions, constrained, sdc,
  coverage; ``rebuilt`` is N/A (no view listed);
- open on its pending row: ``slack``, setup -0.099065 ns in ``func`` at
  slow, 4 of 14,023 endpoints, from ``search_clip_level[1]`` through lane
  0's clip to ``pair_q[12]``;
- failed: ``clocks``, clock slew 311.54 ps at typical at
  ``u_core.u_packet.clip_level[1]``'s clock pin, 5 of 6,520 register clock
  pins over 150 ps, in both modes; and ``frozen``, placement: the buffer
  ``place16379`` of the signed-off database, resized by a timing pass, was
  legalized 4.3 um from its place (1,201.92, 1,568.70 MX to 1,206.24,
  1,572.48 R0);
- not judged: gatesim, rtl, mutants, macros, routing, power, ir, drc, lvs,
  levels, goals, faults, record.

Worst slack by mode and corner, from the run's timing tables:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - ``func``, slow
     - -0.099 ns
     - +0.083 ns
   * - ``func``, typical
     - +3.778 ns
     - +0.069 ns
   * - ``func``, fast
     - +5.302 ns
     - +0.042 ns
   * - ``shift``, slow
     - +3.177 ns
     - +0.083 ns
   * - ``shift``, typical
     - +6.487 ns
     - +0.069 ns
   * - ``shift``, fast
     - +8.346 ns
     - +0.033 ns

The checks that the kernel's stop left unjudged then ran as a second part,
``signoff run signoff/malambo_eco.toml -j 4 --only gatesim,rtl,mutants,
macros,routing,power,ir,drc,lvs,levels,goals,faults,frozen`` with its own
output folder (row ``release-1.0-eco-rest``; the files of commit 1ca8773,
the same layout), alone but for own checks, a picture and a clip build run
beside it at a low priority for the kernel; its main process held at about
33 to 42 GB:

- passed: frozen (5 of 5, with the exception named below), power (5 of 5),
  ir (2 of 2), lvs (28 of 28), macros (23 of 23), gatesim (24 of 24),
  mutants (3 of 3);
- open on its ``tool:`` row: routing (5 of 6; ``top_layer`` as in the base
  level);
- failed: rtl, 1,388 of 6,528 registers' next states reported different
  from the RTL (the host link's output FIFO entries first), with
  ``tst_scan_en`` held at 0. Equivalence with the patched netlist (run
  release-1.0-eco) and gate-level simulation of the same netlist (24 of
  24) pass. The base level's run signoff-closure failed the same way
  (1,385 of 6,520 registers), and the base's next full runs passed 7 of 7
  items on the same kind of inputs; the cause is not found;
- mutants: 5 survivors are listed, one in the clip itself
  (``search_clip_level[0]`` stuck at 1 in the saturated value's select of
  lane 1's clip), which asks for a better bench case;
- drc passed (3 of 3, 0 violations); levels and faults are N/A, and goals
  stopped with an error because a partial run measures neither
  ``bench_search_cycles`` nor ``die_area_um2`` (its change goals passed:
  304 added, 0 removed, 2 resized, 1 moved). The second part ends SIGNOFF
  FAIL on rtl and goals, with routing open. Its figures: power 13.89 mW,
  IR drop 0.163% (1.95 mV on VSS), 3,863,802 um of wire, 715 nets rerouted
  against the signed-off database, mutants 90.0% and 90.0%.

Report excerpts of both parts, with the own checks' current density and
utilization, are in ``runs/release-1.0-eco_eco_reports.rst``.

Since then ``place16379`` is a named exception of ``[frozen]`` with its
reason, and the clock slew is a row of ``signoff/pending``: the insertion
joins each new register's clock to the nearest clock net with room at the
register's first place, and global placement then moves the packet engine's
level registers away from that net's driver. Holding them at their first
place through global placement, as the lanes' level registers are held, is
the next change; it needs a new build and run.

That explanation of the clock slew was wrong in part: held at their first
place, the registers had more clock slew, because the nearest net with room
was the clock gate's own output (``runs/eco_clip.rst``). The frozen
exception and the clock slew row are gone since the layout below.

Clip ECO level: runs clip-signoff-a and clip-signoff-b
------------------------------------------------------

``make clip`` with commit 6a13b70 built the clip level again on the rebuilt
base layout (``runs/eco_clip.rst``, build 6a13b70): every scan link kept,
the new registers clocked from leaves beside them, and the timing passes
run past RSZ-0074. ``signoff run signoff/malambo_eco.toml -j 4 --record``
then ran alone with the files of commit 3e6ea62 (row
``clip-signoff-whole``), and the kernel stopped it once more, its main
process at over 41 GB within a minute of the timing checks' end, after 20
checks: 18 passed, ``slack`` open on its row, ``rebuilt`` N/A. A base-level
run started beside the clip build earlier (row ``base-beside``) was stopped
the same way at 44.5 GB at the same point. The 48 GiB machine cannot hold a
whole run of either level with anything beside it, nor of the clip level at
all, so the clip level ran in two parts with ``--only``, one after the
other, alone, each with its own output folder and the same files.

The first part, ``clip-signoff-a`` (lock, design, bench, coverage, size,
equiv, structure, crossings, frozen, placement, grid, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
rebuilt and goals), ends SIGNOFF PARTIAL with 20 checks passed, ``slack``
open on its pending row and ``rebuilt`` N/A:

- slack: setup -0.06859 ns in ``func`` at slow, from
  ``search_clip_level[1]`` through lane 0's clip to ``pair_q[12]``, 2 of
  14,023 endpoints, 0.073 ns in all; every other item of the 39 passes;
- clocks (16 of 16): clock slew 134.29 ps at typical at
  ``u_core.u_channelizer.column[237]``, none of the 6,520 register clock
  pins over 150 ps; port registers within 0.465 ns of their clock's mean
  (``sts_irq``);
- frozen (4 of 4, no exception): outline, pins, pin order and placement
  unchanged;
- goals (6 of 6): 316 cells added, 0 removed, 1 resized, 0 moved, 27,662
  search cycles, die 9,585,216 um2;
- bench 17 of 17 (the run ``clip`` with its three cases), coverage 100% of
  lines and branches, electrical 19 of 19 (no pin over its slew,
  capacitance or fanout limit).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - ``func``, slow
     - -0.069 ns
     - +0.085 ns
   * - ``func``, typical
     - +3.778 ns
     - +0.068 ns
   * - ``func``, fast
     - +5.301 ns
     - +0.042 ns
   * - ``shift``, slow
     - +3.214 ns
     - +0.085 ns
   * - ``shift``, typical
     - +6.507 ns
     - +0.068 ns
   * - ``shift``, fast
     - +8.358 ns
     - +0.033 ns

The second part, ``clip-signoff-b`` (mutants, gatesim, rtl, macros,
routing, power, ir, drc, lvs, levels, faults and record), ran next, alone,
in 126 minutes; its main process reached 46 GiB early in the run and held
at about 32 GB later. It ends SIGNOFF FAIL:

- passed: drc (3 of 3, 0 violations, 863 KLayout rules and density), lvs
  (28 of 28), ir (0.111% on VDD, 0.168% or 2.02 mV on VSS), power (13.89
  mW on the bench workload), macros (23 of 23), gatesim (24 of 24) and
  mutants (28 of 30 and 18 of 20 caught, 93.3% and 90.0%);
- open on pending rows: routing (``top_layer``, the ``tool:`` row) and rtl
  (1,389 of 6,528 registers' next states reported different, the host
  link's output FIFO entries first; the cause is still not found);
- error: record, since ``runs/signoff.csv`` holds no row of this level,
  which only a whole run with ``--record`` writes;
- N/A: levels and faults.

The clip's own mutant (``search_clip_level[0]`` stuck at 1 in lane 1's
positive saturated value) is caught now, by ``test=clip``. Four mutants of
the base design survive in this level's draw: the packet counter's bit 9,
a Viterbi bank clock gate's test enable and the ring's bank access (the
three that ``doc/verification.rst`` explains), and control mutant 105, the
channelizer sample FIFO's write pointer left without a reset, which no
bench case catches yet.

Figures of the second part: 3,856,588 um of wire, 368,681 vias, 0 router
violations, power 13.89 mW (clock 8.14 mW), IR drop 0.168%.

Hand-off views of the clip level
--------------------------------

``make views-clip`` at commit 0ab12fb wrote the clip level's views from
build 6a13b70's final database into ``build/views_clip/``: the GDS, the
LEF, Liberty and SPEF at the slow, typical and fast corners, the netlist,
and the SDC of ``func`` and ``shift``, one OpenROAD session for each
corner (``doc/integration.rst``). The views are build outputs and are not
committed.

Clip ECO level: runs clip-release-timing, clip-release-rest and clip-release-rtl
--------------------------------------------------------------------------------

The setup miss of clip-signoff-a lies on paths that have two cycles
(``runs/eco_clip.rst``, Two-cycle level path). Commit 408091f adds
``constraints/clip.sdc`` to the clip level's functional mode and the
assertion ``level_two_cycles`` to the patched search engine; the clip's
synthesized netlist came out the same byte for byte, so ``make clip`` redid
only the copy and synthesis and the layout is still build 6a13b70's. The
level then ran in three parts with ``--only``, one after the other, alone,
each with its own output folder, as ``make signoff`` now runs it:

- ``clip-two-cycle`` (commit 408091f, no ``--record``): the first part's
  checks; slack passed every item and failed only because nothing failed
  under the row ``malambo_eco:slack``, which commit 79dc247 removes.
- ``clip-release-timing`` (commit 79dc247, ``--record``; lock, design,
  bench, coverage, size, equiv, structure, crossings, frozen, placement,
  grid, antenna, corners, parasitics, slack, clocks, electrical, sdc,
  constrained, exceptions, rebuilt and goals): SIGNOFF PARTIAL, 21 checks
  passed, ``rebuilt`` N/A, and ``record`` wrote 13 figures of this level to
  ``runs/signoff.csv``. (``--record`` with ``--only`` writes the figures of
  the checks that ran; the earlier note that only a whole run writes them
  was wrong.)
- ``clip-release-rest`` (commit 79dc247, ``--record``; mutants, gatesim,
  macros, routing, power, ir, drc, lvs, levels, faults and record): SIGNOFF
  PARTIAL in 146 minutes, 7 checks passed, ``routing`` open on its
  ``tool:`` row, levels and faults N/A, and ``record`` wrote the wire
  length and power. The machine's memory in use peaked at 47,296 of
  48,327 MiB half an hour in, and fell to
  about 32 GB after.
- ``clip-release-rtl-row`` (commit 79dc247): ``rtl`` alone, 7 of 8 items
  passed in 189 s, and it failed only because nothing failed under the row
  ``malambo_eco:rtl``; with ``--record`` the record check was an error,
  since ``rtl`` gives no figure.
- ``clip-release-rtl`` (the same files with the row removed, as commit
  b414e42 has it, no ``--record``): SIGNOFF PARTIAL, ``rtl`` 7 of 7 items in
  176 s.

Figures of the three release parts:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - ``func``, slow
     - +0.026 ns (``u_viterbi.cycle[0]`` to bank 0's ``metric_out[384]``)
     - +0.085 ns
   * - ``func``, typical
     - +3.778 ns
     - +0.068 ns
   * - ``func``, fast
     - +5.301 ns
     - +0.042 ns
   * - ``shift``, slow
     - +3.214 ns
     - +0.085 ns
   * - ``shift``, typical
     - +6.507 ns
     - +0.068 ns
   * - ``shift``, fast
     - +8.358 ns
     - +0.033 ns

- clocks 16 of 16 (clock slew 134.29 ps at typical; port registers within
  0.465 ns of their clock's mean at slow), frozen 4 of 4 with no exception,
  goals 6 of 6 (316 cells added, 0 removed, 1 resized, 0 moved), bench 17 of
  17, coverage 100% of lines and branches, electrical 19 of 19, equiv 6 of
  6, exceptions 3 of 3 (13 exceptions, 3 multicycles counted; the check notes
  that the two in ``constraints/clip.sdc`` need the project's proof, which
  ``doc/eco_clip.rst`` gives, with the assertion);
- DRC 0 violations (863 KLayout rules and density), LVS 28 of 28, IR drop
  0.111% (1.33 mV) on VDD and 0.168% (2.02 mV) on VSS, power 13.89 mW on
  the bench workload (clock 8.14 mW), 3,856,588 um of wire, 368,681 vias,
  0 router violations, opens or shorts, macros 23 of 23, gate-level
  simulation 24 of 24, mutants 28 of 30 and 18 of 20 (93.3% and 90.0%);
- rtl 7 of 7, with the note that 74 of 22,760 compare points (lane 0's
  ``burst_sum_i`` and ``burst_sum_q``) rest on 20,000 random cycles and not
  on a proof.

``rtl`` had failed in both earlier runs of this level (1,388 and 1,389
registers reported different, after about two hours beside the other
checks), and once on the base level (run signoff-closure), where ``--only
rtl`` on the same files then passed. Alone it passes here in three minutes
on the same files. The difference lies in the run around the check, not in
the design, so ``make signoff`` runs ``rtl`` alone and the row is gone.

The same four base-design mutants survive in this level's draw as in
clip-signoff-b. Control mutant 105 (``channelizer_sample_fifo.sv:29``,
``write_pointer`` without its reset) changes no output, by this argument:
the FIFO's ``flush`` is ``~rx_enable | rx_reset``, ``rx_enable`` resets to
0, so the first edge after reset clears the pointer, and with ``count`` at
0 no entry is read before then. The mutant check did not prove it
equivalent in this draw, and no bench case can catch it.

Own checks on the release parts' outputs are in ``runs/eco_clip.rst``.

Base level: runs release-1.0-base and release-1.0-base-rtl
----------------------------------------------------------

``signoff run signoff/malambo.toml -j 6 --record`` ran alone with the files
of commit b414e42 on release-1.0's layout (the base level's design,
constraints, flow and sign-off configuration are unchanged since commit
77662cc; the stages kept their content stamps). It ends SIGNOFF FAIL after
96 minutes: 27 checks passed, ``routing`` open on its ``tool:`` row (tried
again, the same 40 bond-pad nets), and ``rtl`` failed with 1,387 of 6,520
registers reported different, the host link's output FIFO entries first.
Every figure equals release-1.0's: setup +0.021 ns and hold +0.085 ns at
slow in ``func``, worst hold +0.038 ns (``shift``, fast), clock slew 134.22
ps, IR drop 0.111% and 0.167%, power 13.87 mW, 3,827,066 um of wire,
gate-level simulation 22 of 22, mutants 93.3% and 95.0%, DRC 0 and LVS
pass; ``record`` wrote the same 14 figures to ``runs/signoff.csv``. The
machine's memory in use peaked at 48,019 of 48,327 MiB a minute after the
timing checks.

The ``rtl`` check read the RTL at once, then ran its first proof for 70
minutes beside the other checks, then read the RTL a second time with
optimisation and reported the differences. ``signoff run --only rtl`` alone
on the same files (run release-1.0-base-rtl) proved all 7 items in 145 s
with the first reading; 73 of 22,736 compare points rest on 20,000 random
cycles (a note). The clip level showed the same in runs clip-signoff-b and
clip-release-rtl. The fault lies in the run around the check, so the item
is a ``tool:`` row in ``signoff/pending`` and ``make signoff`` runs ``rtl``
alone after the whole run, which stands in. ``make own-checks`` on the
run's outputs passed 8 of 8 (run own-checks-base-release; clock-path slew
0.531 ns at the ``core_clk`` pad at slow, final utilization 61.2%).
Excerpts: ``runs/release-1.0-base_reports.rst``.

Release 1.0: run release-1.0-clean
----------------------------------

``make signoff`` ran in a fresh clone of commit eec8f32, whose design,
flow, constraints and sign-off inputs are those of b414e42. ``build`` was a
link to an empty folder on a new machine of the same kind (15 cores, 48 GB),
and nothing else ran. The run started at 09:57:40 UTC, ended at 15:38:26
(5 h 40 min 45 s) and exited with status 0. The run's folders and logs were
not kept in this repository; the lines below are those that it printed.

.. list-table::
   :header-rows: 1

   * - Phase
     - From
     - To
   * - base flow, synthesis to the final GDS
     - 09:57:40
     - 10:58:22
   * - clip copy, synthesis, insertion, three passes, GDS
     - 10:58:22
     - 11:57:01
   * - base whole sign-off (``-j 6``)
     - 11:57:03
     - 13:32:00
   * - base ``rtl`` alone
     - 13:32:08
     - 13:34:28
   * - base own checks
     - 13:34:28
     - 13:36:49
   * - clip timing part
     - 13:36:49
     - 13:40:12
   * - clip rest part
     - 13:40:13
     - 15:32:46
   * - clip ``rtl`` alone
     - 15:32:50
     - 15:35:38
   * - clip own checks and change count
     - 15:35:38
     - 15:38:26

Both final layout pictures came out the same byte for byte as
``runs/malambo_routed.png`` and ``runs/malambo_eco_routed.png``, and
``--record`` wrote the same values to ``runs/signoff.csv``, so that file did
not change.

Base level, whole run::

    OPEN  routing      5 of 6 items passed, 2817 s
            fail top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 1446.000 105.000 um, hst_clk on TopMetal2 at 2991.000 1639.000 um, ...
    PASS  rtl          7 of 7 items passed, 4019 s
            note: not a full proof: 73 of 22736 compare points rest on 20000 random cycles
            note: nothing fails under the pending row malambo:rtl:registers in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 5696 s
    figures: bench_search_cycles=27662 synth_cells=40292 die_area_um2=9.5852e+06 core_area_um2=5.6867e+06 cell_area_um2=9.0944e+05 wire_length_um=3.8271e+06 power_mw=13.87 period_ns=11.111 setup_slack_ns=0.021448 hold_slack_ns=0.037538 timed_endpoints=36505 exceptions=11 excepted_endpoints=2486 max_delays_ns=51.111
    SIGNOFF OPEN malambo (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other check of the whole run passed: lock, design, size, structure,
bench (16 of 16), crossings, placement, equiv, antenna, parasitics,
electrical (19 of 19), corners, slack (39 of 39), grid, coverage,
constrained, exceptions, clocks, sdc, power (1,152 s), ir (2,738 s),
gatesim (22 of 22), lvs (28 of 28), macros, mutants and goals (2 of 2).
``rtl`` alone passed 7 of 7 items in 140 s. The own checks passed 8 of 8
(final utilization 61.2%, placed 50.3%, clock-path slew worst 0.531 ns at
slow at ``u_pad_core_clk/pad``).

Clip level, timing part, rest part and ``rtl`` alone::

    SIGNOFF PARTIAL malambo_eco (not signed off): 21 passed; not applicable: rebuilt, record; not run: mutants, gatesim, rtl, macros, routing, power, ir, drc, lvs, levels, faults
    figures: ... setup_slack_ns=0.025574 hold_slack_ns=0.032819 ... multicycles=3
    PASS  power        5 of 5 items passed, 2324 s
    OPEN  routing      5 of 6 items passed, 2372 s
    PASS  macros       23 of 23 items passed, 2553 s
    PASS  ir           2 of 2 items passed, 3058 s
    PASS  lvs          28 of 28 items passed, 3129 s
    PASS  drc          3 of 3 items passed, 5811 s
    PASS  gatesim      24 of 24 items passed, 6520 s
    PASS  mutants      3 of 3 items passed, 6752 s
    figures: wire_length_um=3.8566e+06 power_mw=13.89
    SIGNOFF PARTIAL malambo_eco (not signed off): 7 passed; open: routing; not applicable: levels, faults, record; not run: ...
    PASS  rtl          7 of 7 items passed, 168 s

In the timing part, frozen passed 4 of 4 and goals 6 of 6. The clip level's
own checks passed 8 of 8 (final utilization 61.5%), and ``make clip-count``
printed ``count: pass, 345 changed instances (0.63%) under 1088 (2% of
54378)``, with 1 resized and none removed or moved. The clip level's
clock-path slew was worst at ``clkbuf_leaf_15_clock_slot_registers_net/A``
(0.545 ns at slow, 0.491 ns at typical, 0.454 ns at fast), against the
base level's worst pins at 0.531, 0.354 and 0.275 ns; its cause is in
``runs/eco_clip.rst`` (Clock slew at a slot-register leaf).

These figures equal those of release-1.0-base and the clip-release parts
on the same files, so their report excerpts
(``runs/release-1.0-base_reports.rst``, ``runs/clip-release_eco_reports.rst``)
stand for this run. The own checks' clock slew, utilization and change
count also equal those of own-checks-base-release and
own-checks-clip-release.

Verdicts
~~~~~~~~

Neither level is SIGNOFF PASS. The base level ends SIGNOFF OPEN, with
``routing`` open on its ``tool:`` row alone: the check counts the kit's
bond pad cells as signal wiring above Metal5, and
``scripts/own/signal_layers.py`` stands in. The clip level passes every
check in its three parts but the same ``routing`` row. It runs in parts,
each ending SIGNOFF PARTIAL, because a whole run of this level does not fit
in the machine's memory.

Under the ``tool:`` row ``malambo:rtl:registers``, a whole run in which
``rtl`` passes gets a note and keeps the verdict OPEN. Release-1.0 showed
the same under the earlier row ``malambo:rtl``, while the ordinary row
``malambo:electrical`` failed its run. The row stays, since the fault comes
and goes: ``rtl`` failed in the whole runs signoff-closure and
release-1.0-base and passed in release-1.0, release-1.0-again and
release-1.0-clean.

Memory
~~~~~~

In 20-second samples, the machine's memory in use peaked at 45,310 MiB at
12:23:47, in the base whole run, and GNU time gave 46.4 GiB as the largest
resident set of any process of the run. The sign-off's main process held
6.6 to 9.4 GiB through the timing checks and ``power`` (until 12:19), grew
to 43.6 GiB by 12:23:47 and stayed at 31 to 38 GiB until the base run
ended. The growth began as ``lvs`` started (its folder was made at
12:19:53) while ``routing`` traced the layout. ``lvs`` wrote its prepared
layout (``extracted.gds``, 189 MB) at 12:43:53, and ``routing`` passed at
12:44. The memory is the sign-off's own reading of the layout for those
two checks, and none of the project's inputs was found to cause it. The
memory log of release-1.0-base agrees: the machine's peak use, 10,400 MiB
until then, rose to 48,019 MiB between 08:11:45 and 08:15:05, 26 to 30
minutes into the run and right after ``power``, and that run's ``lvs``
wrote ``extracted.gds`` (189 MB) at 08:33:44.
