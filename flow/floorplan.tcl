# Floorplan: outline, pad ring, SRAM grid

source [file join [file dirname [info script]] common.tcl]
load_design $::env(SYNTH_NETLIST)
load_constraints

# Outline
# The core is 4967 sites by 631 rows (2384.16 by 2385.18 um). Its origin is a
# multiple of the site width, the row height and both track pitches, so that
# cell pins fall on tracks. The die is a whole number of microns, so the pad
# rows are too.
set die_size 3096
set core_x0 356.16
set core_y0 355.32
set core_x1 2740.32
set core_y1 2740.50
set row_height 3.78
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set row_count [llength [[ord::get_db_block] getRows]]
set rows_top [expr {$core_y0 + $row_count * $row_height}]

# Tracks on the cells' grid, 0.48 um across the rows and 0.42 um along them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Pad supply rails
# Declared ahead of the pads, so that the rails joined by abutment take these
# nets' names.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad sites
# The pad rows start 140 um in from the die edge: 70 um of seal ring and the
# 70 um bond pads, which sit outside the pads.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset 140

# Pad order
# West and east run from the bottom, south and north from the left. Supply
# pads are spread along each side, and every output pad has an I/O supply pad
# within four places.
set pad_order {
  IO_WEST {
    iovss_w0 smp_data0 smp_data1 vdd_w0 smp_data2 smp_data3 smp_data4
    iovdd_w0 smp_data5 smp_clk smp_data6 vss_w0 smp_data7 smp_data8
    smp_data9 iovss_w1 smp_data10 smp_data11 vss_w1
  }
  IO_EAST {
    iovss_e0 hst_out_data0 hst_out_data1 hst_out_data2 vss_e0 hst_out_data3
    hst_out_data4 hst_out_data5 iovdd_e0 hst_out_data6 hst_out_data7
    hst_out_valid hst_in_ready vdd_e0 hst_clk hst_out_ready hst_in_valid
    hst_in_data0 iovss_e1 hst_in_data1 hst_in_data2 hst_in_data3 vss_e1
    hst_in_data4 hst_in_data5 hst_in_data6 hst_in_data7
  }
  IO_SOUTH {
    iovdd_s0 tst_mode vdd_s0 rst_n iovss_s0 core_clk vss_s0 tst_scan_en
    vdd_s1 sts_busy iovdd_s1 sts_irq
  }
  IO_NORTH {
    vdd_n0 iovdd_n0 vss_n0 iovss_n0 vdd_n1 iovdd_n1
  }
}

# Place the pads
# Each side's pads are spread evenly between the corners on whole microns,
# so that I/O fillers close every gap and no two pads abut.
set pad_width 80
set ring_start 320
set ring_span [expr {$die_size - 2 * $ring_start}]
set placed_pads {}
foreach {row names} $pad_order {
  set pitch [expr {double($ring_span) / [llength $names]}]
  set index 0
  foreach name $names {
    set location [expr {round($ring_start + $pitch * $index + ($pitch - $pad_width) / 2.0)}]
    place_pad -row $row -location $location u_pad_$name
    lappend placed_pads u_pad_$name
    incr index
  }
}

# Check that the order names every pad of the netlist once
set netlist_pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend netlist_pads [$inst getName]
  }
}
if {[lsort $netlist_pads] ne [lsort -unique $placed_pads]} {
  error "pad order and netlist differ: [llength $placed_pads] placed, [llength $netlist_pads] in the netlist"
}
puts "floorplan: [llength $placed_pads] pads placed"

# Close the ring
place_corners sg13g2_Corner
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
global_connect
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows

# SRAM grid
# Three bank columns, 784.48 um wide with 15 um between them, span the core.
# Row C sits on the core's bottom edge and row A under its top row; row B is
# centred, which leaves two channels of 252.54 um. Banks 0 to 3 turn their
# pins (the bottom edge in R0) to channel 1 and banks 4 to 7 to channel 2.
set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set bank_width 784.48
set bank_height 626.70
set column_gap 15.0
set strip_gap 5.0
set channel [expr {($rows_top - $core_y0 - 3 * $bank_height) / 2}]
set column_x [list $core_x0 \
  [expr {$core_x0 + $bank_width + $column_gap}] \
  [expr {$core_x0 + 2 * ($bank_width + $column_gap)}]]
set row_y [dict create \
  A [expr {$rows_top - $bank_height}] \
  B [expr {$core_y0 + $bank_height + $channel}] \
  C $core_y0]
set bank_slots {
  0 {A 0 R0} 1 {A 1 R0} 2 {A 2 R0}
  3 {B 0 MX} 4 {B 2 R0}
  5 {C 0 MX} 6 {C 1 MX} 7 {C 2 MX}
}
puts [format "floorplan: channels %.2f um" $channel]

# Find the macros of a master, in the order of the first number in their names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set name [$inst getName]
      set index 0
      regexp {(\d+)} $name -> index
      lappend found [list $index $name]
    }
  }
  return [lmap pair [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $pair 1}]
}

# Snap to the manufacturing grid
proc on_grid {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

# Place one macro at its lower-left corner
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list [on_grid $x] [on_grid $y]] \
    -orientation $orientation -exact
  set box [[[ord::get_db_block] findInst $name] getBBox]
  puts [format "floorplan: %-60s %s %9.3f %9.3f" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Place the banks
set banks [macros_of $bank_master]
if {[llength $banks] > 8} {
  error "found [llength $banks] banks, the grid holds 8"
}
set bank_index 0
foreach name $banks {
  lassign [dict get $bank_slots $bank_index] row column orientation
  put_macro $name [lindex $column_x $column] [dict get $row_y $row] $orientation
  incr bank_index
}

# Place the strips on the banks' backs
# The FFT buffer sits under bank 3 in channel 2 and the survivor memory over
# bank 4 in channel 1, each with its pins turned away from the bank and into
# the channel that holds its logic.
set row_b [dict get $row_y B]
foreach name [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist] {
  put_macro $name [lindex $column_x 0] [expr {$row_b - $strip_gap - 64.36}] R0
}
foreach name [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
  put_macro $name [lindex $column_x 2] [expr {$row_b + $bank_height + $strip_gap}] MX
}

# Place the centre slot's memories
# Both stand against the slot's east side, back to back: the soft-bit memory
# at the top with its pins up to the demodulator and decoder in channel 1,
# and the pattern memory under it with its pins down to the search engine in
# the slot and channel 2. The slot's west part, 368 um wide, stays open from
# channel 1 to channel 2 for the bank read data and the wires between the
# two channels' logic.
set slot_top [expr {$row_b + $bank_height}]
set slot_x1 [expr {[lindex $column_x 1] + $bank_width}]
foreach name [macros_of RM_IHPSG13_1P_512x16_c2_bm_bist] {
  put_macro $name [expr {$slot_x1 - 236.80}] [expr {$slot_top - 191.34}] MX
}
foreach name [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
  put_macro $name [expr {$slot_x1 - 416.64}] [expr {$slot_top - 2 * 191.34 - $strip_gap}] R0
}

# Rows
# Keep cells 5 um from the macros' sides and two rows from their edges, and
# drop the slivers left in the 15 um gaps between bank columns, which carry
# the clock trunk and wires only.
cut_rows -halo_width_x 5.0 -halo_width_y 7.56 -row_min_width 20.0

# Netlist clean-up
# Remove the buffers that ABC left, so that repair sizes nets by their
# placement, and give each tie cell a few loads only.
set abc_buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]
if {[llength $abc_buffers]} {
  remove_buffers {*}[lmap cell $abc_buffers {get_full_name $cell}]
}
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

save_stage floorplan
