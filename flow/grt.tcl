# Global routing and antenna repair

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/cts/malambo_chip.odb
set ::clock_tree_built 1
load_constraints

# Routing resources
# Signals and the clock use Metal2 to Metal5; Metal1 carries the rails and
# pin access only. Metal2 loses most capacity to the cells' pins and the
# rails' vias, so it is derated hardest.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Global route
set report_dir $::env(BUILD)/grt/reports
file mkdir $report_dir
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt \
  -verbose

# Antenna repair
# Diodes go in as cells, so the placement is legalized and the route redone
# for the touched nets.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# Timing on the global route
estimate_parasitics -global_routing

save_stage grt
set report_stage grt
file delete $report_dir/figures.txt
source [file join $flow_dir stage_report.tcl]
stage_report grt
set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
  set file_id [open $report_dir/congestion.rpt]
  foreach line [split [read $file_id] \n] {
    if {[string match *violation* $line] || [string match *overflow* $line]} {
      incr overflow
    }
  }
  close $file_id
}
figure congestion_markers $overflow
