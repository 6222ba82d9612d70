# Final database, netlist and extracted timing

source [file join [file dirname [info script]] common.tcl]
load_design $::env(BUILD)/$::env(FINISH_FROM)/malambo_chip.odb
set ::clock_tree_built 1
load_constraints

# Database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
set final_dir $::env(BUILD)/final
save_stage final
write_def $final_dir/malambo_chip.def
write_verilog $final_dir/malambo_chip.v

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/malambo_chip.spef
read_spef $final_dir/malambo_chip.spef

set report_stage final
file mkdir $final_dir/reports
file delete $final_dir/reports/figures.txt
source [file join $flow_dir stage_report.tcl]
stage_report final
