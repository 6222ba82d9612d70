# Malambo-UNB

Malambo-UNB is the baseband of a telegram-splitting ultra-narrowband gateway
(ETSI TS 103 357). It decodes one 152 kHz uplink channel from a sub-GHz
transceiver without a host DSP: a 64-point FFT channelizer fills a 0.86 s
spectrogram ring, a four-lane search tests 768 candidates against every new
column, and each detection is demodulated, Viterbi-decoded and reported to the
host over an 8-bit valid/ready link. It is one flat chip in IHP SG13G2 at
90 MHz, with about 33,000 logic cells (50,119 cells after scan, tree and repair), 12 SRAM macros and a 64-pad ring.

![Routed chip](runs/malambo_routed.png)

## Targets and results

Each figure names the run that made it; runs are listed in `runs/runs.csv`,
and the full sign-off run's figures in `runs/signoff.csv`. Unless a row says
otherwise, the figures come from `signoff-closure`, whose layout was built
with the flow of commit f0fa472 and signed off in both modes at the slow,
typical and fast corners (`runs/signoff_closure.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, func | 11.111 ns, setup and hold met | setup +0.012 ns (`u_viterbi.cycle[0]` to bank 0's `metric_out[384]`), hold +0.079 ns | signoff-closure |
| Func at typical and fast | met | setup +3.772 and +5.297 ns (the `sts_busy` register to its pad); hold +0.092 and +0.053 ns (candidate `freq_i[7]` to `u_demod.frame_freq_i[7]` at fast) | signoff-closure |
| Scan shift, 20 MHz | met | setup +3.319 ns at slow (`rst_n` to `g_slot[5]`); hold +0.079, +0.092 and +0.030 ns at slow, typical and fast (bank 4's `bank_wdata[61]` to `hst_out_data[1]` at fast) | signoff-closure |
| Port registers | within 0.5 ns of their clock's mean | `core_clk` 0.445 ns (`sts_irq` at 2.444 ns, mean 2.890), `hst_clk` 0.310 ns, `smp_clk` 0.467 ns, at slow | signoff-closure |
| Insertion delay at slow | none set | `core_clk` registers 2.890 ns mean; host registers 1.57 to 1.90 ns; SRAM clock pins 2.08 to 2.38 ns, each bank clocked 0.77 to 0.79 ns ahead of its output registers | signoff-closure |
| Clock slew | 150 ps at register clock pins at typical; 0.6 ns at every clock pin (SDC) | 133 ps at typical; 0.531 ns worst at slow (the `core_clk` pad), 0.34 ns at typical | signoff-closure |
| Search cycles per column | 37,800 | 27,662 | bench `workload` |
| Core utilization | at least 56% of the final layout | 61.1% final, 50.3% placed | signoff-closure |
| Die | at most 9,684,000 um2 | 3,096 x 3,096 um, 9,585,216 um2 | signoff-closure |
| Static IR drop | 3% per rail | 0.11% (1.33 mV) on VDD, 0.18% (2.11 mV) on VSS | signoff-closure |
| Routing | signals on Metal1 to Metal5, no overflow, no violations, no shorts | 0 overflow, 0 violations, 0 antenna nets, no short | signoff-closure |
| Slew and capacitance | Liberty and SDC limits | 5 slews over at slow (worst 3.143 ns against 2.507) and 2 capacitances (67.32 fF against 64) | signoff-closure |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16 items; 100% and 100%; mutants pass | signoff-closure |
| Gate-level simulation of the final netlist | every run passes | 22 of 22 | signoff-closure |
| DRC, LVS | SIGNOFF PASS | both pass (SRAMs, pads and fillers as black boxes) | signoff-closure |
| Power | none set | 13.9 mW on the bench workload | signoff-closure |
| Full sign-off | SIGNOFF PASS | not signed off: `electrical` fails, and `rtl` failed in the full run but passes alone on the same files, see Status | signoff-closure |

## Status

Closed: the specification, interface and review tables, the reference model,
the RTL of every unit at full size, the chip testbench with coverage and
mutants, constraints for `func` and `shift`, and the flow from synthesis to a
filled GDS with seal ring: pad ring, macro grid with an open corridor through
the centre slot, power grid, scan chains, a designed clock tree, global and
detailed routing, a scripted three-pass ECO (functional, slow edges, then
scan shift, each timed in both modes), fill and seal ring. Setup and hold are
met in both modes at all three corners, DRC and LVS pass, and so do IR drop,
clocks, crossings, gate-level simulation and equivalence. The own checks
pass 8 of 8. The RTL is frozen
(`runs/rtl_freeze.rst`), with the die at 3,096 um and the core at
2,384.16 x 2,385.18 um.

The crossing constraints name their registers by hierarchy, check their
counts against the specification and stop on any other path between clocks.
The clock path is held to 0.6 ns, which the own slew check judges at every
clock pin, corner and mode. The utilization target is judged on the final
layout.

Open, each a row of `signoff/pending` with its figure and cause:

- `electrical`: 5 slews at the inputs of the ECO's own long-wire buffers
  (2.57 to 3.14 ns against 2.507) and 2 capacitances on the survivor
  memory's read data (67.32 fF against 64). The ECO judged each net by its
  driver's pin and left SRAM outputs out. Commit 755375a judges each net by
  its slowest load and buffers SRAM outputs. On this layout a pass with it
  leaves none over on its own extraction, but it has not run through
  sign-off;
- `rtl` (a `tool:` row): the full run reported 1,385 of 6,520 registers
  different from the RTL, while `signoff run --only rtl` on the same files
  passes 7 of 7 items and `equiv` passes between the final and synthesized
  netlists. The separate run stands in.

The per-bin clip of the late change is specified, reviewed (E1 to E4 in
`doc/design_review.rst`), in the reference model, and written as a patch with
its tests (`eco/`, `doc/eco_clip.rst`). Its bench passes on the patched copy
(17 of 17) and runs in CI. The scripted stage brings its 464 clip gates and 8
scan flops into the signed-off database (475 cells added, 0.87%, 0 routing
violations on this run's layout). The ECO's timing passes, its finish and its
sign-off (`signoff/malambo_eco.toml`) have not run to the end; hand-off views
and release 1.0 are not made.

Two weaknesses of the plan, listed in `doc/design_review.rst` (M1, M2), stay
open: strong telegrams also give bad-CRC reports at nearby anchors, and
telegrams that start between columns are often lost.

Two items rest on faults of the sign-off command, each a `tool:` row with a
project check standing in. Its mutant simulation writes only the first nibble
of the soft-bit memory's bit mask, so `demodulator_soft_memory` is kept out
of the mutant draw and the demodulator unit test stands in. Its routing
check counts the kit's bond pad cells as signal wiring above Metal5, so
`scripts/own/signal_layers.py` stands in and finds no routed wire above
Metal5. Both were tried again with signoff 1.6d, and both faults remain.

The sign-off run needs about 45 GB of memory at its peak; run it with nothing
else on the machine. The chip is flat, so flat timing across a hierarchy does
not apply.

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
| `make views` | hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC |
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
