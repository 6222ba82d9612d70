# Views, corners and constraints shared by the stages

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

# Kit views
set srams {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef]
foreach sram $srams {
  lappend lefs $kit_sram/lef/$sram.lef
}

# Slow and fast corners
# The SRAMs' Liberty comes from the PDK, whose read data limit is in pF; the
# platform's copies give it in farads.
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
define_corners slow fast
foreach {corner names} $corner_files {
  lassign $names cell_lib pad_lib sram_suffix
  read_liberty -corner $corner $platform/lib/$cell_lib.lib
  read_liberty -corner $corner $platform/lib/$pad_lib.lib
  foreach sram $srams {
    read_liberty -corner $corner $kit_sram/lib/${sram}_$sram_suffix.lib
  }
}

# Cells the flow may not add
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Read a stage's database, or the synthesized netlist
proc load_design {path} {
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    foreach lef $::lefs {
      read_lef $lef
    }
    read_verilog $path
    link_design malambo_chip
  }
}

# Read the constraints as the flow uses them, and the wire estimates
proc load_constraints {} {
  set ::env(MALAMBO_MODE) flow
  read_sdc $::project_dir/constraints/malambo.sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Pin locations, in microns
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# Mean location of some pins, in microns
proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  return [list $x $y]
}

# Write the stage's database
proc save_stage {stage} {
  set folder $::env(BUILD)/$stage
  file mkdir $folder
  write_db $folder/malambo_chip.odb
  puts "saved $folder/malambo_chip.odb"
}
