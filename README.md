# Malambo-UNB

Malambo-UNB is the baseband of a telegram-splitting ultra-narrowband gateway
(ETSI TS 103 357). It decodes one 152 kHz uplink channel from a sub-GHz
transceiver without a host DSP: a 64-point FFT channelizer fills a 0.86 s
spectrogram ring, a four-lane search tests 768 candidates against every new
column, and each detection is demodulated, Viterbi-decoded and reported to the
host over an 8-bit valid/ready link. It is one flat chip in IHP SG13G2 at
90 MHz, with about 33,000 logic cells, 12 SRAM macros and a 64-pad ring.

![Placed chip](runs/malambo_placed.png)

## Targets and results

Each figure names the run that made it; runs are listed in `runs/runs.csv`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 11.111 ns, WNS of placement within 5% (-0.56 ns) | WNS -0.188 ns, TNS -0.339 ns after placement | place-4lanes, c35a68f |
| Search cycles per column | 37,800 | 27,662 | bench `workload`, 135dd79 |
| Logic cells (plan about 31,000) | LANES 4 to 8, nearest 31,000 | 32,562 at LANES = 4 | runs/synthesis_first.rst, fd5181a |
| Core utilization | 56% | 50.8% after placement (the bank grid fixes the core at 2,384 um) | place-4lanes, c35a68f |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16 items; 100% and 100%; 28 of 30 and 19 of 20 | doc/verification.rst, a21b011 |
| Clock tree | hold met at fast | setup WNS -0.206 ns at slow, hold +0.022 ns at fast, core_clk sinks spread 1.9 ns | cts-first, 7a7921a |
| Global route on Metal2 to Metal5 | no overflow | 20,416 overflow; detailed routing not started | grt-metal2-5, 4c4ec89 |
| DRC, LVS, antennas, IR drop, full sign-off | SIGNOFF PASS | not run: they need a routed database | |

## Status

Closed: the specification and interface, the review table, the reference model
and its cases, the RTL of every unit at full size, the chip testbench with
coverage and mutants, constraints for the `func` and `shift` modes, and the
flow from synthesis through a placed design with scan chains and clock gates,
which meets its clock within 5% at the slow corner.

The clock tree stage is in. Global routing overflows between the two
channels: the banks block Metal1 to Metal4, so vertical wires between the
channels can only use the 131 um left in the centre slot beside its two
memories and the two 15 um gaps, and the rest detours through the pad ring. A
trial with TopMetal1 open to signals fell to 870 overflow, which shows the
cause, but the requirements keep signals on Metal1 to Metal5, so the floorplan
must give the channels more vertical room (`runs/cts_route_global_first.rst`).

Open: detailed routing, fill, seal ring and GDS, the full sign-off run and RTL
freeze. The design is not signed off, and `signoff/pending` lists every check
that cannot pass yet with its cause. Two weaknesses of the plan, listed in
`doc/design_review.rst` (M1, M2), stay open: strong telegrams also give bad-CRC
reports at nearby anchors, and telegrams that start between columns are often
lost.

One item rests on a fault of the sign-off command: its mutant simulation writes
only the first nibble of the soft-bit memory's bit mask, so
`demodulator_soft_memory` is kept out of the mutant draw (a `tool:` reason in
`signoff/malambo.toml`) and the demodulator unit test stands in for it.

## Using the repository

You need the machine's tools: `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the Slang front
end, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2
kit in `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the test command: unit tests, model self-test, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan with pad ring and macros, scan, power grid, placement |
| `make unit` | the unit testbenches in `tests/unit` |
| `make function` | the sign-off function checks |
| `make cts`, `make grt` | clock tree and global route (stops on overflow) |
| `make signoff` | every stage to GDS, the full sign-off run and the own checks |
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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | floorplan check and own sign-off checks |
| `runs/` | run table, run records and layout pictures |
