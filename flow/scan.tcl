# Scan flops

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/floorplan/malambo_chip.odb
load_constraints

# Replace every flop by its scan twin
# This runs ahead of the power grid, since scan_replace stops on IHP once the
# grid is built. The chains are stitched by placement after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
report_dft_config
scan_replace

# Count what was replaced
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "scan: $scan scan flops, $plain plain flops"
if {$plain} {
  error "$plain flops have no scan twin"
}

save_stage scan
