# Clock trunk and taps

set trunk_buffer sg13g2_buf_16

# Insert one trunk buffer in front of the given loads of a net
# The buffer is marked as a netlist cell, so that the tree builder treats it
# as a sink of the net above and builds the net below it as a root of its own.
# Its output net must not share the buffer's name: SPEF readers then take the
# net's nodes (clock_entry:54) for pins of the instance.
proc trunk_buffer {net loads x y name} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::trunk_buffer -net $net \
    -load_pins $loads -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
  $buffer setSourceType NETLIST
  $buffer rename $name
  [[$buffer getFirstOutput] getNet] rename ${name}_net
  puts [format "clock trunk: %-24s at %7.1f %7.1f drives %4d pins" [$buffer getName] $x $y [llength $loads]]
  return [$buffer getName]
}

# Split the loads of a net into groups of 8 along x, one buffer each
proc split_by_eight {net buffer_cell name} {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set ordered [lsort -real -index 1 [lmap pin $loads {list $pin [lindex [pin_location $pin] 0]}]]
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lmap entry [lrange $ordered $first [expr {$first + 7}]] {lindex $entry 0}]
    lassign [pins_centre $group] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -net $net \
      -load_pins $group -location [list $x $y] -buffer_name $name]]
    $buffer setSourceType NETLIST
  }
  return [expr {([llength $loads] + 7) / 8}]
}

# Bank grid
# Rows, channels, centre slot and gaps come from the placed banks.
set bank_rows [dict create]
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  dict lappend bank_rows [$box yMin] $box
}
lassign [lsort -integer [dict keys $bank_rows]] row_c row_b row_a
set row_c_top [microns [[lindex [dict get $bank_rows $row_c] 0] yMax]]
set row_b_bottom [microns $row_b]
set row_b_top [microns [[lindex [dict get $bank_rows $row_b] 0] yMax]]
set row_a_bottom [microns $row_a]
set row_b_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $bank_rows $row_b]]
set slot_x0 [microns [[lindex $row_b_boxes 0] xMax]]
set slot_x1 [microns [[lindex $row_b_boxes end] xMin]]

# Open corridor of the centre slot, west of the slot's memories
set corridor_x1 $slot_x1
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  if {$left > $slot_x0 && $left < $slot_x1 && $bottom >= $row_b_bottom && $bottom < $row_b_top} {
    set corridor_x1 [expr {min($corridor_x1, $left)}]
  }
}
set trunk_x [expr {($slot_x0 + $corridor_x1) / 2}]

# Gap between bank columns nearest the clock pad
set pad_x [lindex [pin_location [get_pins u_pad_core_clk/p2c]] 0]
set row_c_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $bank_rows $row_c]]
set gap_x 0.0
for {set column 1} {$column < [llength $row_c_boxes]} {incr column} {
  set x [expr {([microns [[lindex $row_c_boxes [expr {$column - 1}]] xMax]] + [microns [[lindex $row_c_boxes $column] xMin]]) / 2}]
  if {$gap_x == 0.0 || abs($x - $pad_x) < abs($gap_x - $pad_x)} {
    set gap_x $x
  }
}

set regions [dict create \
  channel_2 [list $row_c_top $row_b_bottom] \
  slot [list $row_b_bottom $row_b_top] \
  channel_1 [list $row_b_top $row_a_bottom]]
puts [format "clock trunk: channel 2 %.1f-%.1f um, slot %.1f-%.1f um, channel 1 %.1f-%.1f um" \
  $row_c_top $row_b_bottom $row_b_bottom $row_b_top $row_b_top $row_a_bottom]
puts [format "clock trunk: corridor %.1f-%.1f um, trunk at x %.1f um, entry gap at x %.1f um" \
  $slot_x0 $corridor_x1 $trunk_x $gap_x]

# Pad net of core_clk
set pad_net [get_nets -of_objects [get_pins u_pad_core_clk/p2c]]
set pad_net_name [get_full_name $pad_net]

# Bank branches
# Each bank's A_CLK and the clock gate of its output registers share one
# buffer next to the bank's pins, so that the registers follow the bank by
# the gate and its small tree only.
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *] {
  regexp {g_bank\[(\d+)\]} [get_full_name $cell] -> index
  set bank_clock [get_pins -of_objects $cell -filter "name == A_CLK"]
  set register_clock [lindex [get_pins u_core.u_ring.g_bank?$index?.bank_output*/CLK] 0]
  set gated_net [get_nets -of_objects $register_clock]
  set gate [get_cells -of_objects [get_pins -of_objects $gated_net -filter "direction == output"]]
  set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
  lassign [pin_location $bank_clock] bank_x bank_y
  lassign [pin_location $gate_clock] gate_x gate_y
  trunk_buffer $pad_net_name [list $bank_clock $gate_clock] \
    [expr {($bank_x + $gate_x) / 2}] [expr {($bank_y + $gate_y) / 2}] clock_bank_$index
}

# Sort the pad net's loads into taps
# Registers go to the register tap of their region. Clock gates, test clock
# muxes, memories and bank branches go to its gate tap, so that a gate is
# clocked ahead of the registers by about the tree that it drives.
set tap_loads [dict create]
foreach pin [get_pins -of_objects $pad_net -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set kind registers
  if {[string match RM_IHPSG13_1P_* $ref] || $ref in {sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_inv_2}
      || [string match sg13g2_buf_* $ref]} {
    set kind gates
  }
  set y [lindex [pin_location $pin] 1]
  dict for {region span} $regions {
    lassign $span bottom top
    if {$y >= $bottom - 10 && $y < $top + 10} {
      dict lappend tap_loads ${region}_$kind $pin
      break
    }
  }
}

# Tap buffers on the trunk
# The tree builder gets the register taps. A gate tap drives its loads
# through one buffer for every 8 of them, placed among them.
set split_inputs {}
set entry_inputs {}
set register_tap_nets {}
dict for {tap loads} $tap_loads {
  regexp {^(.*)_(gates|registers)$} $tap -> region kind
  lassign [dict get $regions $region] bottom top
  set buffer [trunk_buffer $pad_net_name $loads $trunk_x [expr {($bottom + $top) / 2}] clock_$tap]
  if {$region eq "channel_2"} {
    lappend entry_inputs [get_pins $buffer/A]
  } else {
    lappend split_inputs [get_pins $buffer/A]
  }
  if {$kind eq "registers"} {
    lappend register_tap_nets ${buffer}_net
  } else {
    set groups [split_by_eight [get_nets -of_objects [get_pins $buffer/X]] sg13g2_buf_8 ${buffer}_group]
    puts "clock trunk: $buffer drives $groups group buffers"
  }
}

# Split in the centre slot, and the entry from the gap nearest the pad
# The trunk enters channel 2 first, so its taps hang on the entry net and
# the split serves the slot and channel 1. The balancing after the tree
# delays whatever ends early.
set slot_y [expr {($row_b_bottom + $row_b_top) / 2}]
set split [trunk_buffer $pad_net_name $split_inputs $trunk_x $slot_y clock_split]
lappend entry_inputs [get_pins $split/A]
trunk_buffer $pad_net_name $entry_inputs $gap_x [expr {$row_c_top + 10}] clock_entry
