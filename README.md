# Malambo-UNB

Malambo-UNB is the baseband of a telegram-splitting ultra-narrowband gateway
(ETSI TS 103 357). It decodes one 152 kHz uplink channel from a sub-GHz
transceiver without a host DSP: a 64-point FFT channelizer fills a 0.86 s
spectrogram ring, a four-lane search tests 768 candidates against every new
column, and each detection is demodulated, Viterbi-decoded and reported to the
host over an 8-bit valid/ready link. It is one flat chip in IHP SG13G2 at
90 MHz, with about 33,000 logic cells (49,676 cells after scan, tree and repair), 12 SRAM macros and a 64-pad ring.

![Routed chip](runs/malambo_routed.png)

## Targets and results

Each figure names the run that made it; runs are listed in `runs/runs.csv`,
and the full sign-off run's figures in `runs/signoff.csv`. Unless a row says
otherwise, the figures come from `signoff-straps`, built by `make signoff` from
commit e7af774 (`runs/signoff_straps.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, func | 11.111 ns, setup and hold met | setup +0.077 ns, hold +0.038 ns | signoff-straps |
| Hold at fast, func and shift | met | +0.016 ns and +0.012 ns | signoff-straps |
| Scan shift, 20 MHz | met | setup met at every corner | signoff-straps |
| Search cycles per column | 37,800 | 27,662 | bench `workload` |
| Core utilization | 56% | 50.2% at placement (the bank grid fixes the core at 2,384 um) | signoff-straps |
| Static IR drop | 3% per rail | 0.12% on VDD, 0.09% on VSS | signoff-straps |
| Routing | signals on Metal1 to Metal5, no overflow, no violations, no shorts | global route 0 overflow, detailed route 0 violations, 0 antenna nets, no short | signoff-straps |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16 items; 100% and 100%; mutants pass | signoff-straps |
| Gate-level simulation of the final netlist | every run passes | 2 runs without a verdict in 20 minutes, 8 tests not run (each of those 2 passes by hand) | signoff-straps |
| LVS | SIGNOFF PASS | passes (the SRAMs, pads and fillers as black boxes) | signoff-straps |
| DRC | SIGNOFF PASS | 1 rule over: Metal2 density in two 800 um windows at the centre (22.97% and 24.27% against 25%) | signoff-straps |
| Full sign-off | SIGNOFF PASS | not signed off: see Status | signoff-straps |

## Status

Closed: the specification, interface and review tables (including the review
of the floorplan and clock tree change), the reference model, the RTL of
every unit at full size, the chip testbench with coverage and mutants,
constraints for `func` and `shift`, and the whole flow from synthesis to a
filled GDS with seal ring: pad ring, macro grid with an open corridor through
the centre slot, power grid, scan chains, a designed clock tree, global and
detailed routing, a scripted two-pass ECO (functional, then scan shift), fill
and seal ring. Setup and hold are met in both modes at all three corners.
The RTL is frozen (`runs/rtl_freeze.rst`), with the die at 3,096 um and the
core at 2,384.16 x 2,385.18 um.

Open, each a row of `signoff/pending` with its figure and cause
(`runs/signoff_straps.rst`, `runs/signoff_full.rst`):

- the `rtl` check pairs 1,182 registers wrongly or not at all, because
  synthesis packs the window select's unpacked arrays into wider memories
  and drops the Viterbi deltas' constant bit 0; next-state comparisons of the
  final netlist find no difference (`runs/rtl_registers.rst`), and the fix
  is an RTL change that needs a rebuild from synthesis;
- 16 slews over their limit at slow on decoder nets that the ECO's last
  detailed route lengthened;
- the early-clocked `sts_irq` register is 0.672 ns ahead of the port
  registers' mean (0.5 allowed), and 8 `hst_clk` pins see 194 ps of clock
  slew at typical (150 allowed);
- gate-level simulation gave no verdict on two runs within 20 minutes, and
  its other eight tests were not run; both runs pass by hand;
- DRC: Metal2 density stays under 25% in two 800 um windows at the centre
  (22.97% and 24.27%), where the routed rows leave gaps too narrow for fill;
  every other rule passes;
- utilization is 50.2% against 56% at placement, since the bank grid fixes
  the core, and the own floorplan check fails on the final database at 60.4%
  against its 60% ceiling.

Two weaknesses of the plan, listed in `doc/design_review.rst` (M1, M2), stay
open: strong telegrams also give bad-CRC reports at nearby anchors, and
telegrams that start between columns are often lost.

Two items rest on faults of the sign-off command, each a `tool:` row with a
project check standing in. Its mutant simulation writes only the first nibble
of the soft-bit memory's bit mask, so `demodulator_soft_memory` is kept out
of the mutant draw and the demodulator unit test stands in. Its routing
check counts the kit's bond pad cells as signal wiring above Metal5, so
`scripts/own/signal_layers.py` stands in and finds no routed wire above
Metal5.

The sign-off run needs about 38 GB of memory; run it with nothing else on the
machine. The chip is flat, so flat timing across a hierarchy does not apply.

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
| `make route`, `make eco`, `make final` | detailed route, the two ECO passes, fill, seal ring and GDS |
| `make signoff` | every stage to GDS, the full sign-off run (recorded in `runs/signoff.csv`) and the own checks |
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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | floorplan check and own sign-off checks |
| `runs/` | run table, run records and layout pictures |
