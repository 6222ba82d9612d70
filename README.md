# Malambo-UNB

Malambo-UNB is the baseband of a telegram-splitting ultra-narrowband gateway
(ETSI TS 103 357). It decodes one 152 kHz uplink channel from a sub-GHz
transceiver without a host DSP: a 64-point FFT channelizer fills a 0.86 s
spectrogram ring, a four-lane search tests 768 candidates against every new
column, and each detection is demodulated, Viterbi-decoded and reported to the
host over an 8-bit valid/ready link. It is one flat chip in IHP SG13G2 at
90 MHz, with 32,587 logic cells after synthesis, 49,863 standard cells in the
final layout (see Cell counts), 12 SRAM macros and a 64-pad ring.

![Routed chip](runs/malambo_routed.png)

## Release 1.1

Release 1.1 is the design of commit f80655b. Its candidate list removes or
replaces the entry presented to the demodulator like any other ready entry
(Specification, Search engine, Candidate list). Run `release-1.1` built both
levels on a new machine from an empty build folder and ran `make signoff`
alone (`runs/release_1_1.rst`). The layouts come from the files of f80655b;
later commits change documents, records, the clip level's frozen exception,
comments in `flow/eco.tcl` and `flow/eco_close.tcl`, the search unit test,
the case generator's code (every case byte-identical) and how CI runs its
parts. None of them changes the RTL, the constraints or a layout.

Neither level is SIGNOFF PASS. The base level's whole run ends SIGNOFF OPEN,
with `routing` and `rtl` open on their `tool:` rows: `routing` counts the
chip's 40 signal ports, whose pins sit on the TopMetal2 opening of their bond
pads, as signal shapes above Metal5, and `scripts/own/signal_layers.py`
stands in (no routed signal wire above Metal5); `rtl` reported 1,385
registers different in the whole run, and 1,386 in a second whole run on the
same layout (run retry-whole-1.1), and proved 7 of 7 items alone on the same
files. The clip ECO level runs in
three parts, each ending SIGNOFF PARTIAL by design, because a whole run of
it does not fit in the machine's 48 GB of memory. Its timing part passed
every check but `frozen`, which failed on one resized register that moved
one site and now passes with that register named as an exception. Its rest
part passed every check but the same `routing` row, and its `rtl` part
passed. The own checks pass 8 of 8 on both levels. The change count (324
of at most 1,080) ran by hand on the signed-off layouts, because
`make signoff` was stopped at its last step, which had begun to build the
clip passes again after a comment-only commit to `flow/eco.tcl` landed
during the run (`runs/release_1_1.rst`). The hand-off views of both levels
were built from the signed-off layouts (run views-1.1).

Release 1.0, the design of eec8f32 before the candidate list change, is
recorded in `runs/release_1_0.rst`.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/runs.csv`,
and the recorded sign-off figures in `runs/signoff.csv`. Every figure below
comes from run release-1.1 (report excerpts in
`runs/release-1.1_reports.rst` and `runs/release-1.1_eco_reports.rst`).
Timing is judged in both modes at the slow, typical and fast corners.

| Target | Limit | Base level (`malambo`) |
|---|---|---|
| Core clock at slow, 1.08 V, 125 C, func | 11.111 ns, setup and hold met | setup +0.155 ns (`u_packet.rx_reset` to the candidate list's history write gate `g_history[7].u_history_gate`), hold +0.117 ns |
| Func at typical and fast | met | setup +3.624 and +5.203 ns (the `sts_irq` register to its pad); hold +0.096 and +0.053 ns |
| Scan shift, 20 MHz | met | setup +2.249 ns at slow (`rst_n` to `u_viterbi.g_read[0].port_bank`); hold +0.106, +0.096 and +0.026 ns at slow, typical and fast |
| Port registers | within 0.5 ns of their clock's mean | `core_clk` 0.410 ns (`sts_irq` at 2.361 ns, mean 2.771), `hst_clk` 0.370 ns, `smp_clk` 0.461 ns, at slow |
| Insertion delay at slow | none set | `core_clk` registers 2.771 ns mean; SRAM clock pins 1.93 to 2.26 ns |
| Clock slew | 150 ps at register clock pins at typical; 0.6 ns at every clock pin (SDC) | 119 ps at typical (`u_viterbi.g_read[1].port_bank`); 0.531 ns worst at slow (the `core_clk` pad) |
| Search cycles per column | 37,800 | 27,662 (bench `workload`) |
| Core utilization | at least 56% of the final layout | 61.0% final, 50.3% placed |
| Die | at most 9,684,000 um2 | 3,096 x 3,096 um, 9,585,216 um2 |
| Static IR drop | 3% per rail | 0.09% (1.10 mV) on VDD, 0.17% (1.99 mV) on VSS |
| Routing | signals on Metal1 to Metal5, no overflow, no violations, no shorts | 0 overflow, 0 violations, 0 antenna nets, no short, 0 of 50,399 nets open; 3,800,938 um; `top_layer` open on its `tool:` row |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over in both modes at all corners (19 of 19 items) |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16 items; 100% of 1,673 lines and 716 branches; mutants 93.3% and 95.0% |
| Gate-level simulation of the final netlist | every run passes | 22 of 22 |
| RTL against the final netlist | proved | 7 of 7 items alone (182 s), with 73 of 22,736 compare points resting on 20,000 random cycles; in the whole run 1,385 registers reported different (`tool:` row) |
| DRC, LVS | SIGNOFF PASS | both pass (SRAMs, pads and fillers as black boxes), 0 DRC violations (863 KLayout rules and density), LVS 28 of 28 |
| Power | none set | 13.38 mW on the bench workload |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, `routing` and `rtl` open on their `tool:` rows |

The clip ECO level is the per-bin clip inserted into the base level's
signed-off database (`eco/`, `doc/eco_clip.rst`). Its sign-off runs in
three parts with `--only`, one after the other, alone, as `make signoff`
runs it: timing, rest, and `rtl` alone. Together they run every check once.

| Target | Limit | Clip ECO level (`malambo_eco`) |
|---|---|---|
| Core clock at slow, func | 11.111 ns, setup and hold met | setup +0.061 ns (`u_packet.rx_reset` to the history write gate `g_history[7].u_history_gate`), hold +0.115 ns; the paths from the search level to the lanes have two cycles (`constraints/clip.sdc`, with its proof and an assertion) |
| Func at typical and fast | met | setup +3.623 and +5.202 ns (the `sts_irq` register to its pad); hold +0.094 and +0.052 ns |
| Scan shift at slow, typical, fast | met | setup +1.664 ns at slow; hold +0.098, +0.094 and +0.025 ns |
| Port registers | within 0.5 ns of their clock's mean | `core_clk` 0.414 ns (`sts_irq`), `hst_clk` 0.370 ns, `smp_clk` 0.461 ns, at slow |
| Clock slew | 150 ps at register clock pins at typical; 0.6 ns at every clock pin (SDC) | 133 ps (`u_viterbi.g_read[1].port_bank`), 0 of 6,520 pins over; 0.531, 0.375 and 0.292 ns worst at slow, typical and fast (the `core_clk` pad, the host clock mux, a slot register leaf) |
| Changed instances | under 2% of the 54,046 standard cells that the change count reads in the signed-off database (at most 1,080) | 324 (0.60%) by `eco/count_changes.py`, the command of `make clip-count`, run by hand: 323 added, 1 resized, none removed; the sign-off's goals count the resized register as moved too |
| Frozen outline, pins, pin order, placement | unchanged but named exceptions | failed in the timing part on one change, the resized register `u_demod.position[2]`, legalized one site (0.48 um) away; with that register a named exception it passes (5 of 5, run clip-frozen-1.1) |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (19 of 19 items) |
| Bench, coverage | every run passes; 90% lines and branches | 17 of 17 items, among them the clip run with its three cases; 100% of 1,682 lines and 721 branches |
| Equivalence with the patched netlist, crossings, grid, antenna, exceptions, goals | pass | pass (goals 6 of 6) |
| DRC, LVS | SIGNOFF PASS | both pass, 0 DRC violations (863 KLayout rules and density), LVS 28 of 28 |
| Static IR drop | 3% per rail | 0.092% (1.10 mV) on VDD, 0.166% (1.99 mV) on VSS |
| Routing | signals on Metal1 to Metal5, no violations, no shorts | 0 violations, 0 of 50,722 nets open, 0 shorts; 3,831,124 um; `top_layer` open on its `tool:` row |
| Gate-level simulation, mutants | every run passes; 85% and 70% | 24 of 24; mutants 93.3% and 90.0% |
| RTL against the final netlist | proved | 7 of 7 items alone (198 s); 74 of 22,760 compare points (lane 0's burst sums) rest on 20,000 random cycles, not on a proof |
| Power | none set | 13.39 mW on the bench workload |
| Full sign-off | SIGNOFF PASS | not reached: each part ends SIGNOFF PARTIAL, as any `--only` run does; every check passed in its part but `routing`, open on its `tool:` row, and `frozen`, which failed in the timing part before its exception and passes with it |

## Cell counts

Counts of release 1.1's base level by stage, read from the stages'
databases of run release-1.1 (`eco/count_changes.py` classes: every
core-class cell but fillers and decap cells). Pads, SRAMs and the 72,816
fillers are left out of every count. The kit's cells need no tap cells, and
the layout has none, nor any decap cell.

| Stage | Standard cells | Made of |
|---|---|---|
| Synthesized netlist | 40,170 | 32,587 logic cells (6,512 of them registers), 7,581 buffers from ABC and 2 tie cells; the sign-off's `synth_cells` figure counts this netlist as 40,134 |
| Floorplan | 40,437 | the ABC buffers removed, and the tie cells split to one for each load: 32,587 logic cells and 7,850 tie cells |
| Placed | 44,970 | 37,120 logic and buffer cells, 7,850 tie cells |
| Clock tree | 48,629 | 40,779 logic, buffer and clock cells, 7,850 tie cells |
| Final, antenna diodes left out | 49,863 | 42,013 logic, clock tree and repair cells, 7,850 tie cells |
| Final, with antenna diodes | 54,046 | also the 4,183 antenna diodes; the basis of the clip ECO's change count |
| Clip ECO level, final | 54,369 | 42,336 logic, clock tree and repair cells, 7,850 tie cells, 4,183 antenna diodes |

## Hand-off

What the chip hands over, where it is and how you make it. The layouts,
databases and full reports are build outputs and are not committed.

| Item | Where | Made by |
|---|---|---|
| GDS of the base level, with fill and seal ring | `build/flow/final/malambo_chip.gds` (also in `build/views/`) | `make final` |
| GDS of the clip ECO level | `build/clip/flow/final/malambo_chip.gds` (also in `build/views_clip/`) | `make clip` |
| ECO database | `build/clip/flow/final/malambo_chip.odb`, made from the signed-off `build/flow/final/malambo_chip.odb` | `make clip` |
| ECO record | `doc/eco_clip.rst` (the change, its proof and checks), `runs/eco_clip.rst` and `runs/release_1_1.rst` (the builds and their figures), the change count | written; `make clip-count` |
| Pad list with bonding table | `doc/pads.rst` | generated from the final database by `scripts/own/pad_table.py`; `make own-checks` writes it again and compares |
| Timing reports | `build/signoff/malambo/timing/`, `build/signoff/malambo_eco/timing/`; excerpts in `runs/release-1.1_reports.rst` and `runs/release-1.1_eco_reports.rst` | `make signoff`; `make excerpts` |
| IR drop reports | `build/signoff/malambo/ir/`, `build/signoff/malambo_eco/ir/`; excerpts in the same files | `make signoff`; `make excerpts` |
| Utilization reports | `build/own/floorplan.log`, `build/own_clip/floorplan.log`; excerpts in the same files | `make own-checks`, `make own-checks-clip` (both in `make signoff`) |
| Views for integration (LEF, Liberty and SPEF per corner, netlist, SDC per mode) | `build/views/`, `build/views_clip/` | `make views` (`doc/integration.rst`), one corner per session |

## Status

Closed: the specification, interface and review tables, the reference model,
the RTL of every unit at full size, the chip testbench with coverage and
mutants, constraints for `func` and `shift`, and the flow from synthesis to a
filled GDS with seal ring: pad ring, macro grid with an open corridor through
the centre slot, power grid, scan chains, a designed clock tree, global and
detailed routing, a scripted four-pass ECO (functional, slow edges, scan
shift, then a closing pass that takes hold delay cells off setup misses and
repairs setup to 0.15 ns, each timed in both modes), fill and seal ring. The
candidate list removes or replaces an entry that is presented to the
demodulator and not yet taken, and withdraws the presentation; the bench case
`untaken` and the search unit test check it, and both were seen to fail on
the earlier candidate list (`doc/verification.rst`). The per-bin clip of the
late change is inserted into the signed-off database by `make clip` (297
cells, every scan link kept, the new registers clocked from leaves beside
them), followed by the base flow's first three timing passes; 324 instances
change (0.60%). Its level paths have two cycles: the sequencer's level copy
is loaded only at a search start, and no lane register loads until the first
bin arrives at least eight cycles later. `constraints/clip.sdc` says so for
the clip level's functional mode, `doc/eco_clip.rst` gives the proof, and
the assertion `level_two_cycles` checks it in every bench run (seen to fail
on a copy that takes a one-shot search while busy). CI checks both levels.
Release 1.1 is built from an empty build folder and run through the sign-off
(run release-1.1). The RTL is frozen (`runs/rtl_freeze.rst`) but for the
candidate list mend, with the die at 3,096 um and the core at 2,384.16 x
2,385.18 um.

Open:

- No level is SIGNOFF PASS (see Release 1.1). `routing` is a `tool:` row on
  both levels. Its `top_layer` item counts port pins with the signal wiring,
  and the pad flow's `place_bondpad` puts the pin of each of the 40 signal
  ports on the TopMetal2 opening of its bond pad (the kit's `bondpad_70x70`),
  so a chip bonded on the kit's pads fails it whatever its routing.
  `scripts/own/signal_layers.py` stands in and finds no routed wire above
  Metal5. Tried again with signoff 1.6d on both levels in run routing-retry;
  the same 40 ports fail.
- The clip level runs only in `--only` parts, which end SIGNOFF PARTIAL,
  because a whole run of it does not fit in the machine's memory (below).
- `rtl` fails in some whole runs and not in others, so
  `malambo:rtl:registers` stays a `tool:` row. It failed in the whole runs
  signoff-closure, release-1.0-base, release-1.1 and retry-whole-1.1 (tried
  again alone on release 1.1's layout): its second, optimised reading of the
  RTL reported 1,385 to 1,387 registers different. It passed
  in the whole runs release-1.0, release-1.0-again and release-1.0-clean,
  and alone on the same files every time (release-1.0-base-rtl,
  clip-release-rtl, release-1.0-clean, release-1.1). `make signoff` runs it
  alone after each level's run, which stands in.
- The clip level's frozen placement passes only with one named exception,
  the register `u_demod.position[2]`, which the ECO's functional pass resized
  and legalized one site away.
- Four mutants of the base design survive in the clip level's draw: the
  three that `doc/verification.rst` lists, and control mutant 105
  (`channelizer_sample_fifo.sv:29`, the write pointer without its reset),
  which changes no output: the FIFO's flush, `~rx_enable | rx_reset`, clears
  the pointer on the first edge after reset, since `rx_enable` resets to 0,
  and no entry is read before it. The mutant check did not prove it in this
  draw.
- The mutant simulation writes only the first nibble of the soft-bit memory's
  bit mask, so `demodulator_soft_memory` is kept out of the mutant draw and
  the demodulator unit test stands in (a note of the `mutants` check, which
  passes).
- The search unit test leaves free which ready entry the candidate list
  presents and when, as the specification does, so its withdrawal check is
  weaker than the RTL's behaviour. The untaken scene requires one
  withdrawal where the RTL gives four, and a list that stopped presenting
  after the first would pass but for the test's own 100-cycle limit at the
  next take. Its scene with a detection in the cycle after a withdrawal is
  reached only when the list presents the lowest ready index first, as the
  RTL does.
- The bench runs took 43 to 46 s in all beside coverage and mutants, over the
  40 s that the sign-off's bench check names as the point where gate-level
  simulation and mutants slow down (a note; the check passes).
- Two weaknesses of the plan, listed in `doc/design_review.rst` (M1, M2):
  strong telegrams also give bad-CRC reports at nearby anchors, and
  telegrams that start between columns are often lost.

The sign-off run needs about 45 GB of memory: run it with nothing else on
the machine. The memory is the sign-off's own reading of the layout for
`lvs` and `routing`. In release-1.1 the machine's use peaked at 45,300 MiB
during the base level's whole run (`-j 6`) and at 41,096 MiB in the clip
level's rest part (`-j 4`). None of the project's
inputs was found to cause it. The kernel stopped base-level runs at 44.6 and
44.5 GB with a 4.5 GB layout run beside them, and alone at 49.0 GB with
`-j 8`. It stopped the clip level's whole runs alone at 49.0 GB with `-j 6`
and at over 41 GB with `-j 4`, each just after the timing checks, so that
level runs in parts. The chip is flat, so flat timing across a hierarchy
does not apply.

## Using the repository

You need the machine's tools: `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the Slang front
end, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2
kit in `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the test command for both levels, whose parts Continuous integration lists |
| `make place` | synthesis, floorplan with pad ring and macros, scan, power grid, placement |
| `make unit` | the unit testbenches in `tests/unit` |
| `make function` | the sign-off function checks of the base level (`lock`, `design`, `bench`, `coverage`, `mutants`) |
| `make early` | `signoff run --early` of the base level on its placed database |
| `make clip-unit`, `make clip-function` | the unit testbenches and the function checks of the clip ECO level, on its patched copy in `build/clip` |
| `make clip-early` | `signoff run --early` of the clip ECO level on the patched copy's synthesized netlist |
| `make cts`, `make grt` | clock tree and global route (stops on overflow) |
| `make route`, `make eco`, `make final` | detailed route, the four ECO passes, fill, seal ring and GDS |
| `make clip` | the per-bin clip ECO on the signed-off database, in `build/clip` |
| `make signoff` | every stage to GDS for both levels; the base level's whole sign-off run and its `rtl` check again alone, the clip level's sign-off in three parts (timing, rest, `rtl`), their figures recorded in `runs/signoff.csv`; the own checks and the ECO's change count |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty and SPEF at each corner, netlist, SDC for each mode (`make views-base`, `make views-clip` for one level) |
| `make excerpts RUN=name COMMIT=hash` | report excerpts of a full run of both levels for `runs/` |
| `make own-checks` | the project's own checks on the final layout (`scripts/own`) |

Build results go to `build/`, which you may make a link to a cache folder.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, model, pads |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip testbench |
| `model/` | bit-accurate reference model and case generator |
| `tests/` | unit tests, the model's cases, simulation models of kit cells |
| `constraints/` | SDC for both modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `eco/` | the per-bin clip ECO: RTL and test patches, the patched copy, the netlist patch and the database script |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | floorplan check and own sign-off checks |
| `runs/` | run table, run records and layout pictures |

## Continuous integration

CI runs `.ci/run` at every landing. It installs make, Python and numpy, and runs
`make ci` in an empty `build/` folder. After the model's self-test, two chains
run side by side, each part of a chain after the one before it: the base
level's chain and the clip ECO level's chain. They share no build folder, each
output line starts with its chain's name (`base |`, `clip |`), and CI fails
when a part of either chain fails. The clip ECO level is an ECO on the base
level's final database, so CI never places it, and its constraints are judged
on the patched copy's synthesized netlist instead.

| Part | Chain | What it runs | Time |
|---|---|---|---|
| `make model-test` | first | the reference model's self-test, the clip's arithmetic and interferer scene included | 3 s |
| `make unit` | base | the unit testbenches in `tests/unit` | 1 min 45 s |
| `make place` | base | synthesis (37 s), floorplan, scan, power grid (31 s), global placement (1 min 43 s) and detailed placement (1 min 8 s) | 3 min 59 s |
| `make early` | base | `signoff run signoff/malambo.toml --early` on the placed database | 52 s |
| `make check-floorplan` | base | the floorplan and scan targets on the placed database | 7 s |
| `make sdc-check` | base | the crossing rules on the placed database, with and without a planted crossing | 26 s |
| `make function` | base | `signoff run signoff/malambo.toml --only lock,design,bench,coverage,mutants` (bench 34 s, coverage 34 s, mutants 5 min 44 s, side by side) | about 5 min 50 s |
| `make clip-unit` | clip | the patched copy (`eco/apply.sh`) and its unit testbenches | 1 min 59 s |
| `make clip-early` | clip | synthesis of the patched copy (40 s), then `signoff run signoff/malambo_eco.toml --early` on that netlist (35 s): `lock`, `sdc`, `constrained` and `exceptions` in both modes at every corner, with `constraints/clip.sdc` in `func` | 1 min 15 s |
| `make clip-function` | clip | `signoff run signoff/malambo_eco.toml --only lock,design,bench,coverage,mutants` (bench 1 min, coverage 1 min 1 s, mutants 6 min 1 s, side by side) | about 6 min 5 s |
| `make ci` | both | all of the above, exit status 0 when both chains pass | 12 min 46 s with the package installation |

`.ci/run` in a fresh clone of commit 5b693b6, with an empty HOME and 6 cores
for each sign-off run, passed in 12 min 46 s (run ci-fresh-chains). A
routing check of 4 cores ran beside it for its first 26 s, and nothing else.
A fresh clone of 9a2db99, with the order-free search unit test, passed alone
in 14 min 38 s (run ci-fresh-chains-2), with the mutant checks at 6 min 42 s
and 7 min 32 s. The times of the function parts come from that run. The other part
times come from the parts run one after the other with `make ci CI_JOBS=4`
(run ci-parts) beside a layout run. Before the chains ran side by side, CI
took 26 min 8 s alone (run ci-fresh-1.1-alone).
