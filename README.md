# Malambo-UNB

Malambo-UNB is the baseband of a telegram-splitting ultra-narrowband gateway
(ETSI TS 103 357). It decodes one 152 kHz uplink channel from a sub-GHz
transceiver without a host DSP: a 64-point FFT channelizer fills a 0.86 s
spectrogram ring, a four-lane search tests 768 candidates against every new
column, and each detection is demodulated, Viterbi-decoded and reported to the
host over an 8-bit valid/ready link. It is one flat chip in IHP SG13G2 at
90 MHz, with about 33,000 logic cells (49,588 cells after scan, tree and repair), 12 SRAM macros and a 64-pad ring.

![Routed chip](runs/malambo_routed.png)

## Targets and results

Each figure names the run that made it; runs are listed in `runs/runs.csv`,
and the full sign-off run's figures in `runs/signoff.csv`. Unless a row says
otherwise, the figures come from `signoff-packed`, built by `make signoff` from
commit ec7edb2 (`runs/signoff_packed.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, func | 11.111 ns, setup and hold met | setup +0.045 ns, hold +0.047 ns | signoff-packed |
| Hold at fast, func and shift | met | +0.013 ns in func; -0.004 ns at 2 endpoints in shift | signoff-packed |
| Scan shift, 20 MHz | met | setup met at every corner | signoff-packed |
| Search cycles per column | 37,800 | 27,662 | bench `workload` |
| Core utilization | 56% | 50.3% at placement (the bank grid fixes the core at 2,384 um) | signoff-packed |
| Static IR drop | 3% per rail | 0.11% on VDD, 0.17% on VSS | signoff-packed |
| Routing | signals on Metal1 to Metal5, no overflow, no violations, no shorts | global route 0 overflow, detailed route 0 violations, 0 antenna nets, no short | signoff-packed |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16 items; 100% and 100%; mutants pass | signoff-packed |
| Gate-level simulation of the final netlist | every run passes | 22 of 22 | signoff-packed |
| Clock skew and slew | port registers within 0.5 ns of the mean; 150 ps at typical | met | signoff-packed |
| LVS | SIGNOFF PASS | passes (the SRAMs, pads and fillers as black boxes) | signoff-packed |
| DRC | SIGNOFF PASS | 2 rules in this run: Metal2 density in one centre window (24.6% by a tiled count, 25% needed) and Metal2 fill spacing at 39 places; with the fill of commit 117a626 on the same layout, `signoff run --only drc` passes every rule | signoff-packed |
| Full sign-off | SIGNOFF PASS | not signed off: see Status | signoff-packed |

## Status

Closed: the specification, interface and review tables (including the review
of the floorplan and clock tree change), the reference model, the RTL of
every unit at full size, the chip testbench with coverage and mutants,
constraints for `func` and `shift`, and the whole flow from synthesis to a
filled GDS with seal ring: pad ring, macro grid with an open corridor through
the centre slot, power grid, scan chains, a designed clock tree, global and
detailed routing, a scripted three-pass ECO (functional, scan shift, then
slow edges), fill and seal ring. Setup is met in both modes at all three
corners, and hold everywhere but at two scan-shift endpoints at fast.
The RTL is frozen (`runs/rtl_freeze.rst`), with the die at 3,096 um and the
core at 2,384.16 x 2,385.18 um; one change after the freeze, for the rtl
check's register pairing, is listed there with its report. The rtl, clocks
and gate-level checks pass.

Open, each a row of `signoff/pending` with its figure and cause
(`runs/signoff_packed.rst`):

- hold in scan shift at fast misses by 0.004 ns at 2 endpoints (the host
  link's output FIFO into `hst_out_data[7]`), after the third ECO pass,
  which judges the functional constraints only;
- 2 slews and 2 capacitances over their limits at slow (worst an SRAM
  address pin at 0.829 ns against 0.595), on nets whose loads lie 430 to
  1,380 um from their drivers, with buffers too weak for them;
- DRC of this run: Metal2 density in one centre window (24.6%) and Metal2
  fill squares 0.415 um apart at 39 places. The fill was changed (commit
  117a626), and `signoff run --only drc` on this run's layout, filled again
  with it, passes every rule. A full `make signoff` from that commit has
  not run yet;
- utilization is 50.3% against 56% at placement, since the bank grid fixes
  the core.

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

The sign-off run needs about 40 GB of memory; run it with nothing else on the
machine. The chip is flat, so flat timing across a hierarchy does not apply.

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
