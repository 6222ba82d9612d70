# Clock tree measurements

set clock_dir $::env(BUILD)/cts/reports
file mkdir $clock_dir

# Stock reports at each corner
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 \
    > $clock_dir/latency_$scene.txt
  report_clock_skew -scenes $scene -include_internal_latency -digits 3 \
    > $clock_dir/skew_$scene.txt
}

# Arrival at every sink, registers and SRAMs alike
# The slow corner gives the late arrival, the fast corner the early one. A
# pin behind a clock inverter sees the falling edge as its rising one, so the
# earlier of the two edges' arrivals is the latency.
proc latency {pin bound} {
  return [expr {min([get_property $pin arrival_${bound}_rise], [get_property $pin arrival_${bound}_fall])}]
}
set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "name == A_CLK"]
set file [open $clock_dir/sinks.tsv w]
puts $file "clock\tpin\tlate_ns\tearly_ns"
set register_late {}
foreach clock {core_clk hst_clk smp_clk} {
  set pins [concat [all_registers -clock $clock -clock_pins] [get_pins -quiet $sram_clocks]]
  set late {}
  foreach pin $pins {
    set names [lmap c [get_property $pin clocks] {get_name $c}]
    if {$names ne [list $clock]} {
      continue
    }
    set max [latency $pin max]
    set min [latency $pin min]
    puts $file "$clock\t[get_full_name $pin]\t[format %.3f $max]\t[format %.3f $min]"
    lappend late $max
    if {$clock eq "core_clk" && ![string match RM_IHPSG13_1P_* [get_property [get_cells -of_objects $pin] ref_name]]
        && ![string match u_core.u_ring.g_bank*.bank_output* [get_full_name $pin]]} {
      lappend register_late $max
    }
  }
  if {[llength $late]} {
    set sorted [lsort -real $late]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    puts [format "clocks: %-8s %5d sinks, insertion %.3f to %.3f ns at slow, spread %.3f ns" \
      $clock [llength $late] $first $last [expr {$last - $first}]]
    figure ${clock}_insertion_ns [format %.3f $last]
    figure ${clock}_spread_ns [format %.3f [expr {$last - $first}]]
  }
}
close $file

# Spread of the core_clk registers outside the bank branches
set sorted [lsort -real $register_late]
set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
puts [format "clocks: core_clk %d registers outside the bank branches, %.3f to %.3f ns, spread %.3f ns" \
  [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $spread]
figure core_clk_register_spread_ns [format %.3f $spread]

# Tree cells and widest net, from each clock pad down to the sinks
proc walk_tree {net} {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set ::tree_widest [expr {max($::tree_widest, [llength $loads])}]
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    if {![regexp {^sg13g2_(buf|dlygate|slgcp|mux2|inv)} [get_property $cell ref_name] -> kind]
        || [dict exists $::tree_visited $name]} {
      continue
    }
    dict set ::tree_visited $name 1
    if {$kind in {buf dlygate}} {
      incr ::tree_buffers
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[[sta::sta_to_db_pin $output] getNet] ne "NULL"} {
      walk_tree [get_nets -of_objects $output]
    }
  }
}
set tree_buffers 0
set tree_widest 0
set tree_visited [dict create]
foreach pad {u_pad_core_clk u_pad_hst_clk u_pad_smp_clk} {
  walk_tree [get_nets -of_objects [get_pins $pad/p2c]]
}
puts "clocks: $tree_buffers buffers and delay cells in the trees, widest net $tree_widest loads"
figure clock_tree_buffers $tree_buffers
figure clock_tree_max_fanout $tree_widest

# Each bank against its output register
# The register must not be clocked ahead of the bank, so that the read data
# it captures has the bank's whole clock-to-output as hold margin.
set early_registers 0
foreach bank [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *] {
  set bank_pin [get_pins [get_full_name $bank]/A_CLK]
  set bank_late [latency $bank_pin max]
  regexp {g_bank\[(\d+)\]} [get_full_name $bank] -> index
  set lead 1e9
  foreach cell [all_registers -cells] {
    if {![string match "u_core.u_ring.g_bank\\\[$index\\\].bank_output*" [get_full_name $cell]]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set difference [expr {[latency $pin max] - $bank_late}]
    set lead [expr {min($lead, $difference)}]
    if {$difference < 0.0} {
      incr early_registers
    }
  }
  puts [format "clocks: bank %s A_CLK at %.3f ns, output registers %+.3f ns or later" $index $bank_late $lead]
}
figure bank_registers_clocked_early $early_registers
