# Hand-off views of the final chip, one corner per session
# VIEW_CORNER is slow, typ or fast. With one corner loaded, each Liberty view
# keeps its own corner's delays.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

# Views of the one corner
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_lib pad_lib sram_suffix
read_liberty $platform/lib/$cell_lib.lib
read_liberty $platform/lib/$pad_lib.lib
foreach path [glob $kit_sram/lib/RM_IHPSG13_1P_*_$sram_suffix.lib] {
  read_liberty $path
}
read_db $::env(BUILD)/final/malambo_chip.odb

# Constraints of the mode with the built tree
# A session with VIEW_MODE shift writes that mode's SDC alone.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set ::env(MALAMBO_MODE) $mode
set ::clock_tree_built 1
read_sdc $project_dir/constraints/malambo.sdc
# A level's own functional constraints (the clip level's two-cycle paths)
if {$mode eq "func" && [info exists ::env(VIEW_FUNC_SDC)]} {
  read_sdc $project_dir/$::env(VIEW_FUNC_SDC)
}
if {$mode ne "func"} {
  write_sdc $view_dir/malambo_chip_$mode.sdc
  puts "views: wrote the $mode SDC"
  exit 0
}

# Parasitics at this corner
# Extraction uses the flow's RC rules, the same at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/malambo_chip_$corner.spef

# Timing model
write_timing_model -library_name malambo_chip_$corner $view_dir/malambo_chip_$corner.lib
puts "views: wrote $view_dir/malambo_chip_$corner.lib"

# Abstract, netlist and constraints, once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/malambo_chip.lef
  write_verilog $view_dir/malambo_chip.v
  write_sdc $view_dir/malambo_chip_func.sdc
  puts "views: wrote LEF, netlist and SDC"
}
