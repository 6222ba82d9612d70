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
figures come from run `release-1.0`, built and signed off from the files of
commit 77662cc (`runs/release_1_0.rst`, excerpts in
`runs/release-1.0_reports.rst`), in both modes at the slow, typical and fast
corners.

| Target | Limit | Base level (`malambo`) | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, func | 11.111 ns, setup and hold met | setup +0.021 ns (`u_viterbi.cycle[0]` to bank 0's `metric_out[384]`), hold +0.085 ns | release-1.0 |
| Func at typical and fast | met | setup +3.779 and +5.302 ns (the `sts_busy` register to its pad); hold +0.068 and +0.045 ns | release-1.0 |
| Scan shift, 20 MHz | met | setup +3.338 ns at slow (`rst_n` to `g_slot[5]`); hold +0.085, +0.068 and +0.038 ns at slow, typical and fast | release-1.0 |
| Port registers | within 0.5 ns of their clock's mean | `core_clk` 0.459 ns (`sts_irq` at 2.436 ns, mean 2.895), `hst_clk` 0.308 ns, `smp_clk` 0.471 ns, at slow | release-1.0 |
| Insertion delay at slow | none set | `core_clk` registers 2.895 ns mean; SRAM clock pins 2.08 to 2.38 ns | release-1.0 |
| Clock slew | 150 ps at register clock pins at typical; 0.6 ns at every clock pin (SDC) | 134 ps at typical; 0.531 ns worst at slow (the `core_clk` pad) | release-1.0 |
| Search cycles per column | 37,800 | 27,662 | bench `workload` |
| Core utilization | at least 56% of the final layout | 61.2% final, 50.3% placed | release-1.0 |
| Die | at most 9,684,000 um2 | 3,096 x 3,096 um, 9,585,216 um2 | release-1.0 |
| Static IR drop | 3% per rail | 0.111% (1.33 mV) on VDD, 0.167% (2.00 mV) on VSS | release-1.0 |
| Routing | signals on Metal1 to Metal5, no overflow, no violations, no shorts | 0 overflow, 0 violations, 0 antenna nets, no short; 3,827,066 um | release-1.0 |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over in both modes at all corners | release-1.0 |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16 items; 100% and 100%; mutants 93.3% and 95.0% | release-1.0 |
| Gate-level simulation of the final netlist | every run passes | 22 of 22 | release-1.0 |
| RTL against the final netlist | proved | 7 of 7 items | release-1.0 |
| DRC, LVS | SIGNOFF PASS | both pass (SRAMs, pads and fillers as black boxes) | release-1.0 |
| Power | none set | 13.87 mW on the bench workload | release-1.0 |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, `routing` open on its `tool:` row | release-1.0-again |

The clip ECO level's figures come from run `release-1.0-eco`, on the layout
that `make clip` built with the files of commit 0382778 from release-1.0's
layout, rebuilt on this machine from the committed files (54,378 standard
cells and 3,827,066 um of wire, as in release-1.0). Its full sign-off, with
the files of commit 85e5404, was stopped by the kernel for want of memory
(49.0 GB) after 21 checks had given their verdicts, and the others ran as a
second part, `release-1.0-eco-rest` (`--only`, `-j 4`, commit 1ca8773's
files, the same layout); the figures below are those verdicts
(`runs/eco_clip.rst`, `runs/release_1_0.rst`, excerpts in
`runs/release-1.0-eco_eco_reports.rst`). The own checks later found a scan
chain broken on this layout (see Status).

| Target | Limit | Clip ECO level (`malambo_eco`) | Run |
|---|---|---|---|
| Core clock at slow, func | 11.111 ns, setup and hold met | setup -0.099 ns (`search_clip_level[1]` through lane 0's clip to `pair_q[12]`, 4 endpoints), hold +0.083 ns; open | release-1.0-eco |
| Func at typical and fast | met | setup +3.778 and +5.302 ns; hold +0.069 and +0.042 ns | release-1.0-eco |
| Scan shift at slow, typical, fast | met | setup +3.177 ns at slow; hold +0.083, +0.069 and +0.033 ns | release-1.0-eco |
| Clock slew | 150 ps at register clock pins at typical | 311.54 ps at `clip_level[1]`, 5 of 6,520 pins over; open | release-1.0-eco |
| Changed instances | under 2% of the signed-off database's 54,378 | 306 (0.56%): 304 added, 2 resized, none removed or moved | `make clip-count` |
| Frozen outline, pins, pin order, placement | unchanged but named exceptions | placement failed on `place16379`, a buffer resized and legalized 4.3 um away, now a named exception | release-1.0-eco |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (19 of 19 items) | release-1.0-eco |
| Bench, coverage | every run passes; 90% lines and branches | 17 of 17 items, among them the interferer run `clip`; coverage passes | release-1.0-eco |
| Equivalence with the patched netlist, crossings, grid, antenna | pass | pass | release-1.0-eco |
| DRC, LVS | SIGNOFF PASS | both pass, 0 DRC violations | release-1.0-eco-rest |
| Static IR drop | 3% per rail | 0.163% (1.95 mV) on VSS | release-1.0-eco-rest |
| Gate-level simulation, mutants | every run passes | 24 of 24; mutants 90.0% and 90.0%, one survivor in the clip | release-1.0-eco-rest |
| RTL against the final netlist | proved | 1,388 of 6,528 registers reported different, cause not found; open | release-1.0-eco-rest |
| Power | none set | 13.89 mW on the bench workload | release-1.0-eco-rest |

## Status

Closed: the specification, interface and review tables, the reference model,
the RTL of every unit at full size, the chip testbench with coverage and
mutants, constraints for `func` and `shift`, and the flow from synthesis to a
filled GDS with seal ring: pad ring, macro grid with an open corridor through
the centre slot, power grid, scan chains, a designed clock tree, global and
detailed routing, a scripted three-pass ECO (functional, slow edges, then
scan shift, each timed in both modes), fill and seal ring. In run
release-1.0 every check of the base level passes but `routing`, whose
`top_layer` item is a `tool:` row: setup and hold in both modes at all three
corners, slew and capacitance, DRC, LVS, IR drop, clocks, crossings,
gate-level simulation, equivalence and the RTL comparison. The own checks
pass 8 of 8. The RTL is frozen (`runs/rtl_freeze.rst`), with the die at
3,096 um and the core at 2,384.16 x 2,385.18 um.

Open:

- The base level is not signed off: its full run `release-1.0-again`
  (same layout, shorter pending list, `-j 6`) ends SIGNOFF OPEN, with every
  check passed but `routing`, which stays open on its `tool:` row. The
  first run, `release-1.0`, failed only on the two pending rows whose checks
  now pass (removed since).
- `routing` (a `tool:` row in `signoff/pending`): the check counts the kit's
  bond pad cells as signal wiring above Metal5, so
  `scripts/own/signal_layers.py` stands in and finds no routed wire above
  Metal5. Tried again with signoff 1.6d; the fault remains.
- The mutant simulation writes only the first nibble of the soft-bit memory's
  bit mask, so `demodulator_soft_memory` is kept out of the mutant draw and
  the demodulator unit test stands in (a note of the `mutants` check, which
  passes).
- The per-bin clip of the late change (`eco/`, `doc/eco_clip.rst`) is
  built as a layout but not signed off. `make clip` inserts it into
  release-1.0's final database (commit 0382778: 296 cells, 357 nets routed
  to 0 violations), runs the base flow's three timing passes and finishes
  the GDS; 306 instances change (0.56%). That layout's full run
  `release-1.0-eco` was stopped by the kernel at 49.0 GB, alone with
  `-j 6`, after 21 checks: 17 passed, `slack` is open on its pending row
  (setup -0.099 ns at slow in `func`, the level registers through the
  clip's long wires in the lanes), and two failed: `clocks` (clock slew
  311.54 ps at typical on the packet engine's new level registers, a
  pending row) and `frozen` (one resized buffer moved 4.3 um, now a named
  exception). A second run of the remaining checks with `-j 4`
  (`release-1.0-eco-rest`) passed `frozen` with the exception, `power`,
  `ir`, `lvs`, `macros`, `gatesim` (24 of 24) and `mutants`, with `routing`
  open on its `tool:` row; `rtl` failed (1,388 registers reported
  different, as the base level's did once, cause not found; a pending row),
  one mutant survives inside the clip (a bench case is missing), and `drc`
  passed (0 violations); power 13.89 mW, IR drop 0.163%. The own checks on that
  layout then found scan chain 4 broken: 5 scan inputs hung on clip
  outputs behind hold delay cells and a shared buffer. The insertion now
  keeps all 40 scan links (commit 20bf409) and holds every new register at
  its first place (commit 8033e0d), so that layout is not the one to sign
  off. A build with both fixes routed its insertion to 0 violations but
  its functional timing pass stopped in `repair_timing` (RSZ-0074, a net
  whose stored global route reaches 1 of its 6 pins), so the fixed clip
  level has no final database yet; `runs/eco_clip.rst` records the builds,
  probes and checks.
- Release 1.0 is therefore not complete: the base level's figures come from
  run `release-1.0-again` (commit bf488a5's files, the same layout), the
  clip level has no full sign-off verdict, and no single `make signoff`
  from one commit has run both levels to the end.
- Two weaknesses of the plan, listed in `doc/design_review.rst` (M1, M2):
  strong telegrams also give bad-CRC reports at nearby anchors, and
  telegrams that start between columns are often lost.

The sign-off run needs 45 GB of memory or more: run it with nothing else on
the machine. The kernel stopped one run at 44.6 GB with a 4.5 GB layout run
beside it, and another alone at 49.0 GB with `-j 8`, on a 48 GB machine;
alone with `-j 6` the base level's ran to the end, and the clip level's was
stopped at 49.0 GB; its remaining checks, run with `-j 4` and `--only`,
held at 33 to 42 GB. The chip is flat, so flat timing across a hierarchy does not apply.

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
| `make signoff` | every stage to GDS for both levels, the full sign-off run of each (recorded in `runs/signoff.csv`), the own checks and the ECO's change count |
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
