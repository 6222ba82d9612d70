include = "signoff/malambo.limits.toml"
name = "malambo_eco"
# The clip ECO: the patched copy of the design that eco/apply.sh writes, and
# the database that the clip stage and three timing passes make from the
# signed-off one
design = "build/clip/design.json"
# Gate-level runs of the final netlist take about 440 s each alone, and two
# gave no verdict within the default time-out while drc ran beside them
patience = 2

[files]
synth = "build/clip/flow/synth/malambo_chip.v"
odb = "build/clip/flow/final/malambo_chip.odb"
gds = "build/clip/flow/final/malambo_chip.gds"

# Unchanged since the signed-off database
[frozen]
start = "build/flow/final/malambo_chip.odb"
keep = ["outline", "pins", "pin_order", "placement"]
except = ["u_core.u_demod.position[2]$_DFF_P_"]
reason = "The ECO adds cells and moves no signed-off cell, pad or SRAM; the die, core and pins stay as they are. The one exception, u_core.u_demod.position[2]$_DFF_P_, is a register of the signed-off database that the ECO's functional timing pass resized, and whose larger master was legalized one site (0.48 um) from its old place (run release-1.1)."

# Changed instances, together under 2% of the 54,046 standard cells that
# eco/count_changes.py counts in the signed-off database (at most 1,080)
[[goal]]
figure = "cells_added"
max = 750

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_resized"
max = 80

[[goal]]
figure = "cells_moved"
max = 80

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Modes: one SDC for both, and in functional mode the clip's two-cycle paths
[[mode]]
name = "func"
sdc = ["constraints/malambo.sdc", "constraints/clip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malambo.sdc"]

# Pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Status outputs, sampled on core_clk by the system
[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Scan shift: every port on core_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 28.0]

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_hst_out_data*/pad", "u_pad_hst_out_valid/pad", "u_pad_hst_in_ready/pad", "u_pad_sts_*/pad"]
reason = "The output pads drive the 10 pF board load that the specification gives; their Liberty tables reach 30 pF, their stated limit does not."

# Scan, added in layout
[[inserted]]
hold = { tst_scan_en = 0 }
stage = "layout"
reason = "Every flop is replaced by its scan twin after synthesis, and the chains are stitched by placement; functional mode holds the scan enable low."

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_link.u_in_fifo.wr_gray", "u_core.u_host_link.u_in_fifo.rd_gray",
        "u_core.u_host_link.u_out_fifo.wr_gray", "u_core.u_host_link.u_out_fifo.rd_gray"]
reason = "Gray pointers of the two host FIFOs, each through a sync_2ff into the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_link.core_up", "u_core.u_sample_capture.hold_toggle"]
reason = "core-ready flag into the host side and the sample toggle into the core, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_link.u_in_fifo.g_entry*.value", "u_core.u_host_link.u_out_fifo.g_entry*.value"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_capture.hold_i", "u_core.u_sample_capture.hold_q"]
reason = "sample hold register, copied by the core one cycle after the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through one reset_sync per domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass rst_n straight through, so that shifted data cannot reset the chains; rst_n is held high while shifting"

# Coverage: code that no input reaches
[[coverage.exclude]]
module = "packet_engine"
text = ["if (!in_mark) begin"]
reason = "The host link writes an abort mark only while its own framing is inside a packet, and the packet engine follows the same framing over the same bytes, so a mark never arrives while the engine waits for a type byte."

# Mutants: modules simulated as written
[[mutants.keep]]
module = "demodulator_soft_memory"
reason = "tool: the mutant flow writes the soft-bit mask (ram_mask[4 * pending_lane +: 4] = 4'hF) as a part-select of 4'hF at the offset -4 * pending_lane, which Verilator takes as offset 0, so lanes 1 to 3 are never written and every decoded telegram fails its CRC with no mutant on. The RTL simulates correctly, and the demodulator unit test checks the memory bit for bit."
