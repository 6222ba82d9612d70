kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "hst_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 6566.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.33]

[[timing.port]]
name = "hst_in_*"
modes = ["func"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 28.0]
against = "pin"

[[timing.port]]
name = "hst_out_*"
modes = ["func"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 28.0]
against = "pin"

[[timing.port]]
name = "smp_data*"
modes = ["func"]
input_ns = [2.0, 1500.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_search_cycles"
max = 37800

# Outline at RTL freeze: 4.202 mm2 of macros and 0.873 mm2 of final
# standard cells at 56% utilization give a 2,400 um core, and the pad ring
# adds 712 um to the side
[[goal]]
figure = "die_area_um2"
max = 9684000
