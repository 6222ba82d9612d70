# Malambo-UNB

Malambo-UNB is the baseband of a telegram-splitting ultra-narrowband gateway
(ETSI TS 103 357). It decodes one 152 kHz uplink channel from a sub-GHz
transceiver without a host DSP: a 64-point FFT channelizer fills a 0.86 s
spectrogram ring, a four-lane search tests 768 candidates against every new
column, and each detection is demodulated, Viterbi-decoded and reported to the
host over an 8-bit valid/ready link. It is one flat chip in IHP SG13G2 at
90 MHz, with 32,689 logic cells after synthesis, 50,193 standard cells in the
final layout (see Cell counts), 12 SRAM macros and a 64-pad ring.

![Routed chip](runs/malambo_routed.png)

## Release 1.0

Release 1.0 is the design of commit eec8f32. Run `release-1.0-clean` built
both levels from a clean checkout of that commit and ran `make signoff` on a
new machine with nothing else running: 5 h 41 min, exit status 0
(`runs/release_1_0.rst`). Both final layout pictures came out the same byte
for byte as those in `runs/`, and `runs/signoff.csv` did not change.

Neither level is SIGNOFF PASS. The base level ends SIGNOFF OPEN, with
`routing` open on its `tool:` row alone: the check counts the kit's bond pad
cells as signal wiring above Metal5, and `scripts/own/signal_layers.py`
stands in (no routed signal wire above Metal5). The clip ECO level passes
every check in its three parts but the same `routing` row. Its parts each end
SIGNOFF PARTIAL by design, and it runs in parts because a whole run of this
level does not fit in the machine's 48 GB of memory. The own checks pass 8 of
8 on both levels.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/runs.csv`,
and the recorded sign-off figures in `runs/signoff.csv`. Run
release-1.0-clean gave every verdict below and the figures that it printed
or recorded: worst setup and hold, wire length, power, die, search cycles,
check counts, and the own checks' utilization, clock slew and change count.
Its reports were not kept, so the paths, the other corners' slack, the port
spread, insertion delay and IR drop come from the reports of
release-1.0-base (commit b414e42) and the clip-release parts (commits
79dc247 and b414e42), which ran on the same design, sign-off inputs and
layouts and gave the same recorded figures (excerpts in
`runs/release-1.0-base_reports.rst` and `runs/clip-release_eco_reports.rst`).
Timing is judged in both modes at the slow, typical and fast corners.

| Target | Limit | Base level (`malambo`) | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, func | 11.111 ns, setup and hold met | setup +0.021 ns (`u_viterbi.cycle[0]` to bank 0's `metric_out[384]`), hold +0.085 ns | release-1.0-clean; path and hold from release-1.0-base |
| Func at typical and fast | met | setup +3.779 and +5.302 ns (the `sts_busy` register to its pad); hold +0.068 and +0.045 ns | release-1.0-clean (slack 39 of 39); figures from release-1.0-base |
| Scan shift, 20 MHz | met | setup +3.338 ns at slow (`rst_n` to `g_slot[5]`); hold +0.085, +0.068 and +0.038 ns at slow, typical and fast | release-1.0-clean (worst hold +0.038 ns); the rest from release-1.0-base |
| Port registers | within 0.5 ns of their clock's mean | `core_clk` 0.459 ns (`sts_irq` at 2.436 ns, mean 2.895), `hst_clk` 0.308 ns, `smp_clk` 0.471 ns, at slow | release-1.0-clean (clocks pass); figures from release-1.0-base |
| Insertion delay at slow | none set | `core_clk` registers 2.895 ns mean; SRAM clock pins 2.08 to 2.38 ns | release-1.0-base |
| Clock slew | 150 ps at register clock pins at typical; 0.6 ns at every clock pin (SDC) | 134 ps at typical; 0.531 ns worst at slow (the `core_clk` pad) | release-1.0-clean (own check); 134 ps from release-1.0-base |
| Search cycles per column | 37,800 | 27,662 | release-1.0-clean (bench `workload`) |
| Core utilization | at least 56% of the final layout | 61.2% final, 50.3% placed | release-1.0-clean |
| Die | at most 9,684,000 um2 | 3,096 x 3,096 um, 9,585,216 um2 | release-1.0-clean |
| Static IR drop | 3% per rail | 0.111% (1.33 mV) on VDD, 0.167% (2.00 mV) on VSS | release-1.0-clean (ir passes); figures from release-1.0-base |
| Routing | signals on Metal1 to Metal5, no overflow, no violations, no shorts | 0 overflow, 0 violations, 0 antenna nets, no short; 3,827,066 um; `top_layer` open on its `tool:` row | release-1.0-clean |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over in both modes at all corners (19 of 19 items) | release-1.0-clean |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16 items; 100% and 100%; mutants 93.3% and 95.0% | release-1.0-clean; percentages from release-1.0-base |
| Gate-level simulation of the final netlist | every run passes | 22 of 22 | release-1.0-clean |
| RTL against the final netlist | proved | 7 of 7 items in the whole run and 7 of 7 alone; 73 of 22,736 compare points rest on 20,000 random cycles | release-1.0-clean |
| DRC, LVS | SIGNOFF PASS | both pass (SRAMs, pads and fillers as black boxes), LVS 28 of 28 | release-1.0-clean |
| Power | none set | 13.87 mW on the bench workload | release-1.0-clean |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, `routing` open on its `tool:` row | release-1.0-clean |

The clip ECO level is the per-bin clip inserted into the base level's
signed-off database (`eco/`, `doc/eco_clip.rst`). Its sign-off runs in
three parts with `--only`, one after the other, alone, as `make signoff`
runs it: timing, rest, and `rtl` alone. Together they run every check once.

| Target | Limit | Clip ECO level (`malambo_eco`) | Run |
|---|---|---|---|
| Core clock at slow, func | 11.111 ns, setup and hold met | setup +0.026 ns (`u_viterbi.cycle[0]` to bank 0's `metric_out[384]`), hold +0.085 ns; the paths from the search level to the lanes have two cycles (`constraints/clip.sdc`, with its proof and an assertion) | release-1.0-clean; path and hold from clip-release-timing |
| Func at typical and fast | met | setup +3.778 and +5.301 ns (the `sts_busy` register to its pad); hold +0.068 and +0.042 ns | release-1.0-clean; figures from clip-release-timing |
| Scan shift at slow, typical, fast | met | setup +3.214 ns at slow (`rst_n` to `g_slot[5]`); hold +0.085, +0.068 and +0.033 ns | release-1.0-clean (worst hold +0.033 ns); the rest from clip-release-timing |
| Port registers | within 0.5 ns of their clock's mean | `core_clk` 0.465 ns (`sts_irq`), `hst_clk` 0.308 ns, `smp_clk` 0.471 ns, at slow | release-1.0-clean; figures from clip-release-timing |
| Clock slew | 150 ps at register clock pins at typical; 0.6 ns at every clock pin (SDC) | 134 ps (a base register, `column[237]`), 0 of 6,520 pins over; 0.545, 0.491 and 0.454 ns worst at slow, typical and fast (`clkbuf_leaf_15_clock_slot_registers_net/A`, a known point in `runs/eco_clip.rst`) | release-1.0-clean; 134 ps from clip-release-timing |
| Changed instances | under 2% of the 54,378 standard cells that the change count reads in the signed-off database (at most 1,087) | 345 (0.63%) by `make clip-count`, 1 resized and none removed or moved; the sign-off's goals, which leave the 28 new antenna diodes out, count 316 added | release-1.0-clean; 316 from clip-release-timing |
| Frozen outline, pins, pin order, placement | unchanged but named exceptions | unchanged, no exception (4 of 4) | release-1.0-clean |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (19 of 19 items) | release-1.0-clean; items from clip-release-timing |
| Bench, coverage | every run passes; 90% lines and branches | 17 of 17 items, among them the clip run with its three cases; 100% and 100% | release-1.0-clean; figures from clip-release-timing |
| Equivalence with the patched netlist, crossings, grid, antenna, exceptions | pass | pass | release-1.0-clean |
| DRC, LVS | SIGNOFF PASS | both pass, 0 DRC violations (863 KLayout rules and density), LVS 28 of 28 | release-1.0-clean |
| Static IR drop | 3% per rail | 0.111% (1.33 mV) on VDD, 0.168% (2.02 mV) on VSS | release-1.0-clean (ir passes); figures from clip-release-rest |
| Routing | signals on Metal1 to Metal5, no violations, no shorts | 0 violations, 0 opens, 0 shorts; 3,856,588 um; `top_layer` open on its `tool:` row | release-1.0-clean |
| Gate-level simulation, mutants | every run passes; 85% and 70% | 24 of 24; mutants 93.3% and 90.0% | release-1.0-clean; percentages from clip-release-rest |
| RTL against the final netlist | proved | 7 of 7 items; 74 of 22,760 compare points (lane 0's burst sums) rest on 20,000 random cycles, not on a proof | release-1.0-clean; compare points from clip-release-rtl |
| Power | none set | 13.89 mW on the bench workload | release-1.0-clean |
| Full sign-off | SIGNOFF PASS | not reached: each part ends SIGNOFF PARTIAL, as any `--only` run does; every check passed in its part but `routing`, open on its `tool:` row | release-1.0-clean |

## Cell counts

Counts of release 1.0's base level by stage, read from the stages'
databases of the build that release-1.0-base signed off (run
cell-count-reading). Pads, SRAMs and the 72,528 fillers are left out of
every count. The kit's cells need no tap cells, and the layout has none, nor
any decap cell.

| Stage | Standard cells | Made of |
|---|---|---|
| Synthesized netlist | 40,252 | 32,689 logic cells (6,512 of them registers), 7,561 buffers from ABC and 2 tie cells; the sign-off's `synth_cells` figure counts this netlist as 40,292 |
| Floorplan | 40,539 | the ABC buffers removed, and the tie cells split to one for each load: 32,689 logic cells and 7,850 tie cells |
| Placed | 45,030 | 37,180 logic and buffer cells, 7,850 tie cells |
| Final, antenna diodes left out | 50,193 | 42,343 logic, clock tree and repair cells, 7,850 tie cells |
| Final, with antenna diodes | 54,378 | also the 4,185 antenna diodes; the basis of the clip ECO's change count (`eco/count_changes.py`) |
| Clip ECO level, final | 54,722 | 42,659 logic, clock tree and repair cells, 7,850 tie cells, 4,213 antenna diodes |

## Hand-off

What the chip hands over, where it is and how you make it. The layouts,
databases and full reports are build outputs and are not committed.

| Item | Where | Made by |
|---|---|---|
| GDS of the base level, with fill and seal ring | `build/flow/final/malambo_chip.gds` (also in `build/views/`) | `make final` |
| GDS of the clip ECO level | `build/clip/flow/final/malambo_chip.gds` (also in `build/views_clip/`) | `make clip` |
| ECO database | `build/clip/flow/final/malambo_chip.odb`, made from the signed-off `build/flow/final/malambo_chip.odb` | `make clip` |
| ECO record | `doc/eco_clip.rst` (the change, its proof and checks), `runs/eco_clip.rst` (the builds and their figures), the change count | written; `make clip-count` |
| Pad list with bonding table | `doc/pads.rst` | generated from the final database by `scripts/own/pad_table.py`; `make own-checks` writes it again and compares |
| Timing reports | `build/signoff/malambo/timing/`, `build/signoff/malambo_eco/timing/`; excerpts in `runs/release-1.0-base_reports.rst` and `runs/clip-release_eco_reports.rst` | `make signoff`; `make excerpts` |
| IR drop reports | `build/signoff/malambo/ir/`, `build/signoff/malambo_eco/ir/`; excerpts in the same files | `make signoff`; `make excerpts` |
| Utilization reports | `build/own/floorplan.log`, `build/own_clip/floorplan.log`; excerpts in the same files | `make own-checks`, `make own-checks-clip` (both in `make signoff`) |
| Views for integration (LEF, Liberty and SPEF per corner, netlist, SDC per mode) | `build/views/`, `build/views_clip/` | `make views` (`doc/integration.rst`) |

## Status

Closed: the specification, interface and review tables, the reference model,
the RTL of every unit at full size, the chip testbench with coverage and
mutants, constraints for `func` and `shift`, and the flow from synthesis to a
filled GDS with seal ring: pad ring, macro grid with an open corridor through
the centre slot, power grid, scan chains, a designed clock tree, global and
detailed routing, a scripted three-pass ECO (functional, slow edges, then
scan shift, each timed in both modes), fill and seal ring. The per-bin clip
of the late change is inserted into the signed-off database by `make clip`
(297 cells, every scan link kept, the new registers clocked from leaves
beside them), followed by the base flow's three timing passes; 345 instances
change (0.63%). Its level paths have two cycles: the sequencer's level copy
is loaded only at a search start, and no lane register loads until the first
bin arrives at least eight cycles later. `constraints/clip.sdc` says so for
the clip level's functional mode, `doc/eco_clip.rst` gives the proof, and
the assertion `level_two_cycles` checks it in every bench run (seen to fail
on a copy that takes a one-shot search while busy). Release 1.0 is built and
run through every sign-off check from a clean checkout (run
release-1.0-clean). The RTL is frozen (`runs/rtl_freeze.rst`), with the die
at 3,096 um and the core at 2,384.16 x 2,385.18 um.

Open:

- No level is SIGNOFF PASS (see Release 1.0). `routing` is a `tool:` row on
  both levels: the check counts the kit's bond pad cells as signal wiring
  above Metal5, so `scripts/own/signal_layers.py` stands in and finds no
  routed wire above Metal5. Tried again with signoff 1.6d in
  release-1.0-clean; the fault remains.
- The clip level runs only in `--only` parts, which end SIGNOFF PARTIAL,
  because a whole run of it does not fit in the machine's memory (below).
- `rtl` fails in some whole runs and not in others, so
  `malambo:rtl:registers` stays a `tool:` row. It failed in the whole runs
  signoff-closure and release-1.0-base: its first proof ran for 70 minutes
  or more beside the other checks, and its second, optimised reading of the
  RTL then reported 1,385 and 1,387 registers different. It passed in the
  whole runs release-1.0, release-1.0-again and release-1.0-clean, and
  alone on the same files every time (release-1.0-base-rtl, clip-release-rtl,
  release-1.0-clean). `make signoff` runs it alone after each level's run,
  which stands in. A whole run in which `rtl` passes prints a note that
  nothing fails under the row and keeps the verdict OPEN (signoff 1.6d).
- The clip level's slowest clock edge, 0.491 ns at typical and 0.454 ns at
  fast at `clkbuf_leaf_15_clock_slot_registers_net/A`, is inside the 0.6 ns
  limit but well over the base level's worst pins (0.354 and 0.275 ns). The
  insertion's route step rerouted that untouched tree net with 65 vias
  instead of 26. It is a known point for a later ECO (`runs/eco_clip.rst`).
- The mutant simulation writes only the first nibble of the soft-bit memory's
  bit mask, so `demodulator_soft_memory` is kept out of the mutant draw and
  the demodulator unit test stands in (a note of the `mutants` check, which
  passes).
- Four mutants of the base design survive in the clip level's draw: the
  three that `doc/verification.rst` lists, and control mutant 105
  (`channelizer_sample_fifo.sv:29`, the write pointer without its reset),
  which changes no output: the FIFO's flush, `~rx_enable | rx_reset`, clears
  the pointer on the first edge after reset, since `rx_enable` resets to 0,
  and no entry is read before it. The mutant check did not prove it in this
  draw.
- CI takes longer than its 20-minute aim (see Continuous integration).
- Two weaknesses of the plan, listed in `doc/design_review.rst` (M1, M2):
  strong telegrams also give bad-CRC reports at nearby anchors, and
  telegrams that start between columns are often lost.

The sign-off run needs about 45 GB of memory: run it with nothing else on
the machine. The memory is the sign-off's own reading of the layout for
`lvs` and `routing`. In release-1.0-clean the main process held 6.6 to 9.4
GiB through the timing checks and `power`, grew to 43.6 GiB within four
minutes as `lvs` started while `routing` traced the layout, and stayed at 31
to 38 GiB until the base run ended; the machine's use peaked at 45,310 MiB.
None of the project's inputs was found to cause it. The kernel stopped
base-level runs at 44.6 and 44.5 GB with a 4.5 GB layout run beside them,
and alone at 49.0 GB with `-j 8`; alone with `-j 6` the base level's run
ends (48,019 MiB at its peak in release-1.0-base). It stopped the clip
level's whole runs alone at 49.0 GB with `-j 6` and at over 41 GB with
`-j 4`, each just after the timing checks, so that level runs in parts (its
rest part peaked at 47,296 MiB in clip-release-rest). The chip is flat, so
flat timing across a hierarchy does not apply.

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
| `make route`, `make eco`, `make final` | detailed route, the three ECO passes, fill, seal ring and GDS |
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
`make ci` in an empty `build/` folder. The parts run one after the other in
the order below, cheapest first, and CI fails when any of them fails. The
clip ECO level is an ECO on the base level's final database, so CI never
places it, and its constraints are judged on the patched copy's synthesized
netlist instead.

| Part | Level | What it runs | Time |
|---|---|---|---|
| `make model-test` | both | the reference model's self-test, the clip's arithmetic and interferer scene included | 3 s |
| `make unit` | base | the unit testbenches in `tests/unit` | 1 min 45 s |
| `make clip-unit` | clip | the patched copy (`eco/apply.sh`) and its unit testbenches | 1 min 59 s |
| `make clip-early` | clip | synthesis of the patched copy (40 s), then `signoff run signoff/malambo_eco.toml --early` on that netlist (35 s): `lock`, `sdc`, `constrained` and `exceptions` in both modes at every corner, with `constraints/clip.sdc` in `func` | 1 min 15 s |
| `make place` | base | synthesis (37 s), floorplan, scan, power grid (31 s), global placement (1 min 43 s) and detailed placement (1 min 8 s) | 3 min 59 s |
| `make early` | base | `signoff run signoff/malambo.toml --early` on the placed database | 52 s |
| `make check-floorplan` | base | the floorplan and scan targets on the placed database | 7 s |
| `make sdc-check` | base | the crossing rules on the placed database, with and without a planted crossing | 26 s |
| `make function` | base | `signoff run signoff/malambo.toml --only lock,design,bench,coverage,mutants` (bench 1 min 33 s, coverage 1 min 35 s, mutants 7 min 8 s, side by side) | 7 min 9 s |
| `make clip-function` | clip | `signoff run signoff/malambo_eco.toml --only lock,design,bench,coverage,mutants` (bench 1 min 20 s, coverage 1 min 21 s, mutants 8 min 6 s, side by side) | 8 min 6 s |
| `make ci` | both | all of the above, exit status 0 | 25 min 42 s |

CI misses its 20-minute aim by 5 min 42 s. The two function runs take 15
min 15 s of the 25 min 42 s, nearly all of it in their mutant checks, and
the other parts together 10 min 27 s. The
times above come from `make ci CI_JOBS=4`, which gives each sign-off run 4
cores where CI gives it 6, on this machine while an 8-thread layout run took
most of the other cores, so every figure is high. A second such run took 26
min 17 s. `make ci` has not been timed alone with 6 cores.
