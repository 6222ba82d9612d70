# Malambo-UNB

Malambo-UNB is the baseband of a telegram-splitting ultra-narrowband gateway
(ETSI TS 103 357). It decodes one 152 kHz uplink channel from a sub-GHz
transceiver without a host DSP: a 64-point FFT channelizer fills a 0.86 s
spectrogram ring, a four-lane search tests 768 candidates against every new
column, and each detection is demodulated, Viterbi-decoded and reported to the
host over an 8-bit valid/ready link. It is one flat chip in IHP SG13G2 at
90 MHz, with about 33,000 logic cells (50,193 cells after scan, tree and repair), 12 SRAM macros and a 64-pad ring.

![Routed chip](runs/malambo_routed.png)

## Targets and results

Each figure names the run that made it; runs are listed in `runs/runs.csv`,
and the full sign-off runs' figures in `runs/signoff.csv`. The base level's
layout is run `release-1.0`'s, built from the files of commit 77662cc; its
figures come from run `release-1.0-base`, a whole sign-off run alone with
the files of commit b414e42, and they equal release-1.0's
(`runs/release_1_0.rst`, excerpts in `runs/release-1.0-base_reports.rst`),
in both modes at the slow, typical and fast corners.

| Target | Limit | Base level (`malambo`) | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, func | 11.111 ns, setup and hold met | setup +0.021 ns (`u_viterbi.cycle[0]` to bank 0's `metric_out[384]`), hold +0.085 ns | release-1.0-base |
| Func at typical and fast | met | setup +3.779 and +5.302 ns (the `sts_busy` register to its pad); hold +0.068 and +0.045 ns | release-1.0-base |
| Scan shift, 20 MHz | met | setup +3.338 ns at slow (`rst_n` to `g_slot[5]`); hold +0.085, +0.068 and +0.038 ns at slow, typical and fast | release-1.0-base |
| Port registers | within 0.5 ns of their clock's mean | `core_clk` 0.459 ns (`sts_irq` at 2.436 ns, mean 2.895), `hst_clk` 0.308 ns, `smp_clk` 0.471 ns, at slow | release-1.0-base |
| Insertion delay at slow | none set | `core_clk` registers 2.895 ns mean; SRAM clock pins 2.08 to 2.38 ns | release-1.0-base |
| Clock slew | 150 ps at register clock pins at typical; 0.6 ns at every clock pin (SDC) | 134 ps at typical; 0.531 ns worst at slow (the `core_clk` pad) | release-1.0-base |
| Search cycles per column | 37,800 | 27,662 | bench `workload` |
| Core utilization | at least 56% of the final layout | 61.2% final, 50.3% placed | release-1.0-base |
| Die | at most 9,684,000 um2 | 3,096 x 3,096 um, 9,585,216 um2 | release-1.0-base |
| Static IR drop | 3% per rail | 0.111% (1.33 mV) on VDD, 0.167% (2.00 mV) on VSS | release-1.0-base |
| Routing | signals on Metal1 to Metal5, no overflow, no violations, no shorts | 0 overflow, 0 violations, 0 antenna nets, no short; 3,827,066 um | release-1.0-base |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over in both modes at all corners | release-1.0-base |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16 items; 100% and 100%; mutants 93.3% and 95.0% | release-1.0-base |
| Gate-level simulation of the final netlist | every run passes | 22 of 22 | release-1.0-base |
| RTL against the final netlist | proved | failed in the whole run (1,387 registers reported different after its first proof ran 70 minutes); 7 of 7 items alone on the same files in 145 s, 73 of 22,736 compare points resting on random cycles; a `tool:` row | release-1.0-base, release-1.0-base-rtl |
| DRC, LVS | SIGNOFF PASS | both pass (SRAMs, pads and fillers as black boxes) | release-1.0-base |
| Power | none set | 13.87 mW on the bench workload | release-1.0-base |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, `routing` open on its `tool:` row, `rtl` failed (passes alone, now a `tool:` row); `release-1.0-again` ended SIGNOFF OPEN on the same layout | release-1.0-base |

The clip ECO level's figures come from the layout that `make clip` built
with the files of commit 6a13b70 from release-1.0's layout, rebuilt on this
machine from the committed files (54,378 standard cells and 3,827,066 um of
wire, as in release-1.0). Later commits changed the clip's RTL only by an
assertion, which synthesis drops: the synthesized netlist stayed the same
byte for byte, so every layout stage kept its content stamp. This level's
sign-off runs in three parts with `--only`, one after the other, alone, as
`make signoff` runs it, because whole runs were stopped by the kernel for
memory: `clip-release-timing` and `clip-release-rest` with the files of
commit 79dc247, and `clip-release-rtl` with the same files and the `rtl`
row taken out of the pending list, as commit b414e42 has it
(`runs/eco_clip.rst`, `runs/release_1_0.rst`). Together they run every check once.

| Target | Limit | Clip ECO level (`malambo_eco`) | Run |
|---|---|---|---|
| Core clock at slow, func | 11.111 ns, setup and hold met | setup +0.026 ns (`u_viterbi.cycle[0]` to bank 0's `metric_out[384]`), hold +0.085 ns; the paths from the search level to the lanes have two cycles (`constraints/clip.sdc`, with its proof and an assertion) | clip-release-timing |
| Func at typical and fast | met | setup +3.778 and +5.301 ns (the `sts_busy` register to its pad); hold +0.068 and +0.042 ns | clip-release-timing |
| Scan shift at slow, typical, fast | met | setup +3.214 ns at slow (`rst_n` to `g_slot[5]`); hold +0.085, +0.068 and +0.033 ns | clip-release-timing |
| Port registers | within 0.5 ns of their clock's mean | `core_clk` 0.465 ns (`sts_irq`), `hst_clk` 0.308 ns, `smp_clk` 0.471 ns, at slow | clip-release-timing |
| Clock slew | 150 ps at register clock pins at typical | 134 ps (a base register, `column[237]`), 0 of 6,520 pins over | clip-release-timing |
| Changed instances | under 2% of the signed-off database's 54,378 | 316 added, 1 resized, none removed or moved; 345 (0.63%) by `make clip-count`, which also counts 28 antenna diodes | clip-release-timing |
| Frozen outline, pins, pin order, placement | unchanged but named exceptions | unchanged, no exception | clip-release-timing |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (19 of 19 items) | clip-release-timing |
| Bench, coverage | every run passes; 90% lines and branches | 17 of 17 items, among them the clip run with its three cases; 100% and 100% | clip-release-timing |
| Equivalence with the patched netlist, crossings, grid, antenna, exceptions | pass | pass | clip-release-timing |
| DRC, LVS | SIGNOFF PASS | both pass, 0 DRC violations (863 KLayout rules and density) | clip-release-rest |
| Static IR drop | 3% per rail | 0.111% (1.33 mV) on VDD, 0.168% (2.02 mV) on VSS | clip-release-rest |
| Routing | signals on Metal1 to Metal5, no violations, no shorts | 0 violations, 0 opens, 0 shorts; 3,856,588 um; `top_layer` open on its `tool:` row | clip-release-rest |
| Gate-level simulation, mutants | every run passes; 85% and 70% | 24 of 24; mutants 93.3% and 90.0% | clip-release-rest |
| RTL against the final netlist | proved | 7 of 7 items; 74 of 22,760 compare points (lane 0's burst sums) rest on 20,000 random cycles, not on a proof | clip-release-rtl |
| Power | none set | 13.89 mW on the bench workload | clip-release-rest |
| Full sign-off | SIGNOFF PASS | not reached: each part ends SIGNOFF PARTIAL, as any `--only` run does; every check passed in its part but `routing`, open on its `tool:` row | clip-release-timing, -rest, -rtl |

## Status

Closed: the specification, interface and review tables, the reference model,
the RTL of every unit at full size, the chip testbench with coverage and
mutants, constraints for `func` and `shift`, and the flow from synthesis to a
filled GDS with seal ring: pad ring, macro grid with an open corridor through
the centre slot, power grid, scan chains, a designed clock tree, global and
detailed routing, a scripted three-pass ECO (functional, slow edges, then
scan shift, each timed in both modes), fill and seal ring. In run
release-1.0-base every check of the base level passes but `routing`, whose
`top_layer` item is a `tool:` row, and `rtl`, which passes alone (below):
setup and hold in both modes at all three corners, slew and capacitance,
DRC, LVS, IR drop, clocks, crossings, gate-level simulation and
equivalence. The own checks pass 8 of 8. The RTL is frozen (`runs/rtl_freeze.rst`), with the die at
3,096 um and the core at 2,384.16 x 2,385.18 um.

Open:

- The base level is not signed off. Its whole run `release-1.0-base`
  (commit b414e42's files, alone, `-j 6`) ends SIGNOFF FAIL: `routing` is
  open on its `tool:` row, and `rtl` failed. That check's first proof ran
  for 70 minutes while the sign-off's own main process held up to 48.0 of
  the machine's 48.3 GB, and its second, optimised reading of the RTL then
  reported 1,387 registers different; alone on the same files it proved
  all 7 items in 145 s (run `release-1.0-base-rtl`), as in the whole runs
  `release-1.0` and `release-1.0-again` (SIGNOFF OPEN). It is now a `tool:`
  row, and `make signoff` runs `rtl` alone after the whole run, which
  stands in. A whole run in which `rtl` passes will fail that row ("nothing
  fails under it") until the row is removed.
- `routing` (a `tool:` row in `signoff/pending`): the check counts the kit's
  bond pad cells as signal wiring above Metal5, so
  `scripts/own/signal_layers.py` stands in and finds no routed wire above
  Metal5. Tried again with signoff 1.6d; the fault remains.
- The mutant simulation writes only the first nibble of the soft-bit memory's
  bit mask, so `demodulator_soft_memory` is kept out of the mutant draw and
  the demodulator unit test stands in (a note of the `mutants` check, which
  passes).
- The per-bin clip of the late change (`eco/`, `doc/eco_clip.rst`) is
  built and has run through every check of sign-off, in three parts.
  `make clip` inserts it into release-1.0's final database (commit
  6a13b70: 297 cells, 361 nets routed to 0 violations), with every scan
  link kept and the new registers clocked from leaves beside them, then
  runs the base flow's three timing passes (through `eco/pass.tcl`, which
  lets repair go past nets whose session global route is partial) and
  finishes the GDS; 345 instances change (0.63%). The passes left setup
  at -0.069 ns on the paths from the sequencer's level copy through lane
  0's clip, whose nets are routed at 2 to 4 times their extent. Those
  paths have two cycles: the copy is loaded only at a search start, and
  no lane register loads until the first bin arrives, at least eight
  cycles later. `constraints/clip.sdc` says so for the clip level's
  functional mode, `doc/eco_clip.rst` gives the proof, and the assertion
  `level_two_cycles` in the patched search engine checks it in every bench
  run (seen to fail on a copy that takes a one-shot search while busy).
  The layout's passes were run without that file, against single-cycle
  paths.
- The clip level's parts pass every check but `routing` (its `tool:` row):
  timing in both modes at three corners, clocks, frozen, goals, bench,
  coverage, DRC, LVS, IR drop, power, gate-level simulation, mutants and
  the RTL comparison. `rtl` failed twice beside the other checks (1,389
  registers reported different after two hours) and passed alone in three
  minutes on the same files, so `make signoff` runs it alone; 74 of its
  22,760 compare points rest on random simulation rather than a proof (a
  note of the check). Four mutants of the base design survive in this
  level's draw: the three that `doc/verification.rst` lists, and control
  mutant 105 (`channelizer_sample_fifo.sv:29`, the write pointer without
  its reset), which changes no output: the FIFO's flush, `~rx_enable |
  rx_reset`, clears the pointer on the first edge after reset, since
  `rx_enable` resets to 0, and no entry is read before it. The mutant
  check did not prove it in this draw. The clip level is not signed off
  in one run: a partial run ends SIGNOFF PARTIAL by design, and a whole
  run of this level does not fit in this machine's memory.
- Release 1.0 is not complete. Both levels' sign-off ran on the files of
  commit b414e42 (the clip level's timing and rest parts on 79dc247, whose
  sign-off inputs differ only by the pending row of `rtl`, a check those
  parts do not run), from layouts that content-stamped stages of earlier
  commits built. No single `make signoff` from a clean checkout has run:
  it rebuilds every stage (about 90 minutes for the base flow and more for
  the clip), then signs off the base level whole with `rtl` again alone,
  and the clip level in its three parts, one after the other. The own
  checks pass 8 of 8 on both levels (runs own-checks-base-release and
  own-checks-clip-release).
- Two weaknesses of the plan, listed in `doc/design_review.rst` (M1, M2):
  strong telegrams also give bad-CRC reports at nearby anchors, and
  telegrams that start between columns are often lost.

The sign-off run needs 45 GB of memory or more: run it with nothing else on
the machine. The kernel stopped base-level runs at 44.6 and 44.5 GB with a
4.5 GB layout run beside them, and alone at 49.0 GB with `-j 8`; alone with
`-j 6` the base level's ran to the end. It stopped the clip level's whole
runs alone at 49.0 GB with `-j 6` and at over 41 GB with `-j 4`, each just
after the timing checks. Run in parts, the clip level's second part took
47,296 of the machine's 48,327 MiB at its peak (run clip-release-rest),
and the base level's whole run 48,019 MiB (run release-1.0-base); both
ended. The chip is flat, so flat timing across a hierarchy does not apply.

## Using the repository

You need the machine's tools: `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the Slang front
end, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2
kit in `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the test command: unit tests, model self-test, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan check, and the crossing rules on the placed database with and without a planted crossing (`make sdc-check`) |
| `make place` | synthesis, floorplan with pad ring and macros, scan, power grid, placement |
| `make unit` | the unit testbenches in `tests/unit` |
| `make function` | the sign-off function checks |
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
