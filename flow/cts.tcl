# Clock tree, timing repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/place/malambo_chip.odb
load_constraints

# Clock structure
# core_clk enters at the south pad and runs north through the centre slot and
# the 15 um gaps between bank columns, where no cell stands, to both channels.
# hst_clk (east) and smp_clk (west) reach their registers through the test
# clock muxes, each gate's output net gets its own branch. Liberty limits
# every net to a fanout of 8, the tree's leaves included, so sinks are
# clustered by 8 and the trunk is buffered every 100 um.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 200 \
  -distance_between_buffers 100 -balance_levels -repair_clock_nets -apply_ndr none

# Legalize the tree's buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Constraints with propagated clocks
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# Setup at slow, then hold at fast
# The hold margin of 0.04 ns covers the step from placement estimates to
# extracted wires at the fast corner.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.04 -verbose

# Setup again
# Hold buffers on shared paths cost a few setup endpoints their slack.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

save_stage cts
set report_stage cts
file delete $::env(BUILD)/cts/reports/figures.txt
source [file join $flow_dir stage_report.tcl]
source [file join $flow_dir clocks.tcl]
stage_report cts
