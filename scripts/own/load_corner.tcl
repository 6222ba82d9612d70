# Database at one corner and mode

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)

# Liberty of the corner
# The SRAMs' views come from the PDK, as in the flow.
set corner_files {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_lib pad_lib sram_suffix
read_liberty $platform/lib/$cell_lib.lib
read_liberty $platform/lib/$pad_lib.lib
foreach size {2048x64 64x64 256x64 512x32 512x16} {
  read_liberty $kit_sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
}
read_db $::env(OWN_ODB)

# Parasitics
# Sign-off writes its SPEF with a divider of | where names hold a slash.
set spef $::env(OWN_SPEF)
if {[file exists $spef]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  puts "$corner $mode: parasitics from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note: $corner $mode: no $spef, so parasitics are estimated from placement"
}

# Constraints of the mode, with the clocks propagated
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
