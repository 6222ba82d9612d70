# Filler cells and detailed routing

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/grt/malambo_chip.odb
set ::clock_tree_built 1
load_constraints

# Filler cells
# Plain fill only: the decap cells break Metal1 spacing (M1.b). They go in
# ahead of detailed routing, which then sees their rails.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Detailed route
# The router follows the guides stored by global routing. Signals stay on
# Metal2 to Metal5, below the grid's TopMetal layers, and Metal1 serves pin access.
set report_dir $::env(BUILD)/route/reports
file mkdir $report_dir
if {![grt::have_routes]} {
  error "no global route in the database"
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna check after routing
check_antennas -report_file $report_dir/antenna.rpt

save_stage route
set report_stage route
file delete $report_dir/figures.txt
source [file join $flow_dir stage_report.tcl]
estimate_parasitics -global_routing
stage_report route
