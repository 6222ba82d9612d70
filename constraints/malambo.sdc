# Malambo-UNB timing constraints

# Pick the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The implementation flow reads the
# file as "flow": func clocks and crossings, with tst_scan_en left free so that
# shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MALAMBO_MODE)]} {
  set mode $::env(MALAMBO_MODE)
}
if {$mode ni {func shift flow}} {
  error "malambo.sdc: unknown mode $mode"
}
puts "malambo.sdc: mode $mode"

set core_period [expr {$mode eq "shift" ? 50.0 : 11.111}]
set hst_period 40.0
set smp_period 6566.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
if {$mode ne "shift"} {
  create_clock -name hst_clk -period $hst_period [get_ports hst_clk]
  create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
}
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock edges
# The board's edge at the clock pads, from the driver that the sign-off
# limits give every port, is 0.53 ns at slow, and the tree's delay cells
# give up to 0.48 ns there.
set_max_transition -clock_path 0.6 [all_clocks]

# Test pins
if {$mode eq "shift"} {
  # Shift mode: the test clock muxes put every flop on core_clk and the reset
  # synchronizers pass rst_n through.
  set_case_analysis 1 [get_ports tst_mode]
} else {
  # Functional clocks through the test clock muxes and reset synchronizers.
  set_case_analysis 0 [get_ports tst_mode]
}
if {$mode eq "func"} {
  # Scan enable is held low in functional use, so the scan data inputs and the
  # clock gates' test enables carry no path.
  set_case_analysis 0 [get_ports tst_scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set inputs [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 10.0 [all_outputs]

# Port budgets
# Every port is a pad, so its budget counts from the clock's edge at the pin.
set host_in [get_ports {hst_in_data[*] hst_in_valid hst_out_ready}]
set host_out [get_ports {hst_out_data[*] hst_out_valid hst_in_ready}]
set status_out [get_ports {sts_busy sts_irq}]
set core_ref [list -clock core_clk]

# Host link, at the pins against hst_clk; in shift it carries the scan chains
# on core_clk
if {$mode eq "shift"} {
  set host_ref $core_ref
} else {
  set host_ref [list -clock hst_clk]
}
set_input_delay {*}$host_ref -max 16.0 $host_in
set_input_delay {*}$host_ref -min 2.0 $host_in
set_output_delay {*}$host_ref -max 28.0 $host_out
set_output_delay {*}$host_ref -min 0.0 $host_out

# Sample bus, both edges of smp_clk; in shift the capture flops are on core_clk
set sample_in [get_ports {smp_data[*]}]
if {$mode eq "shift"} {
  set_input_delay {*}$core_ref -max 16.0 $sample_in
  set_input_delay {*}$core_ref -min 2.0 $sample_in
} else {
  set_input_delay -clock smp_clk -max 1500.0 $sample_in
  set_input_delay -clock smp_clk -min 2.0 $sample_in
  set_input_delay -clock smp_clk -clock_fall -add_delay -max 1500.0 $sample_in
  set_input_delay -clock smp_clk -clock_fall -add_delay -min 2.0 $sample_in
}

# Status outputs, sampled on core_clk by the system; in shift the tester
# strobes them with the scan outputs
set status_budget [expr {$mode eq "shift" ? 28.0 : 2.0}]
set_output_delay {*}$core_ref -max $status_budget $status_out
set_output_delay {*}$core_ref -min 0.0 $status_out

# Scan enable, from the tester on core_clk
if {$mode eq "shift"} {
  set_input_delay {*}$core_ref -max 16.0 [get_ports tst_scan_en]
  set_input_delay {*}$core_ref -min 2.0 [get_ports tst_scan_en]
} elseif {$mode eq "flow"} {
  set_input_delay {*}$core_ref -max 2.0 [get_ports tst_scan_en]
  set_input_delay {*}$core_ref -min 2.0 [get_ports tst_scan_en]
  # The flow repairs scan enable hold only. Its setup belongs to the 50 ns
  # shift clock, which shift mode judges; the 11.111 ns flow clock would
  # overstate it four times over a tree that spans the die.
  set_false_path -setup -from [get_ports tst_scan_en]
}

# Asynchronous reset
# rst_n asserts without a clock and is released through one synchronizer per
# domain (or passed through in test mode), so it has no input delay. Bound its
# wires to one core period and drop the hold check.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# Every crossing touches core_clk, so the bound is the core period. A Gray
# pointer that changes every core cycle must not arrive a host period late.
# The crossing registers are named by hierarchy and counted against the
# specification, and a path between clocks from any other register stops
# the read with an error.
if {$mode ne "shift"} {
  set periods [dict create core_clk $core_period hst_clk $hst_period smp_clk $smp_period]

  # Find registers by name, and check their count
  proc crossing_registers {patterns expected what} {
    set registers [get_cells -quiet $patterns]
    set registers [lsearch -all -inline -not -regexp [lmap cell $registers {
      expr {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == Q"]] ? [get_full_name $cell] : ""}
    }] {^$}]
    if {[llength $registers] != $expected} {
      error "malambo.sdc: [llength $registers] $what, the specification has $expected"
    }
    return $registers
  }

  # Two-flop synchronizers (sync_2ff) take one foreign signal into their
  # first stage, bounded and without a hold check. The reset synchronizers'
  # first stages take a constant.
  set first_stage_cells [crossing_registers *_sync.first_stage* 18 "synchronizer first stages"]
  set first_stages [get_pins -of_objects [get_cells $first_stage_cells] -filter "lib_pin_name == D"]
  set first_stage_names [lmap pin $first_stages {get_full_name $pin}]
  set_max_delay 11.111 -ignore_clock_latency -to $first_stages
  set_false_path -hold -to $first_stages

  # Held data: FIFO words and the sample hold register are written in the
  # launching domain and read only after a synchronized pointer or toggle
  # says they are stable.
  set held [dict create \
    hst_clk [crossing_registers *u_in_fifo.g_entry* 72 "input FIFO word registers"] \
    core_clk [crossing_registers *u_out_fifo.g_entry* 64 "output FIFO word registers"] \
    smp_clk [crossing_registers {*u_sample_capture.hold_i* *u_sample_capture.hold_q*} 24 "sample hold registers"]]
  puts "malambo.sdc: 18 synchronizer first stages, 72 + 64 FIFO word and 24 sample hold registers"

  foreach launch {hst_clk core_clk smp_clk} {
    set held_cells [get_cells [dict get $held $launch]]
    set held_names [dict create]
    foreach name [dict get $held $launch] {
      dict set held_names $name 1
    }
    # all_registers -clock ignores the test clock muxes' case analysis, so
    # each register is taken by the clocks at its clock pin.
    set others {}
    foreach pin [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == CLK"] {
      if {$launch in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        set cell [get_cells -of_objects $pin]
        if {![dict exists $held_names [get_full_name $cell]]} {
          lappend others $cell
        }
      }
    }
    foreach capture {core_clk hst_clk smp_clk} {
      if {$launch eq $capture} {
        continue
      }
      set bound [expr {min([dict get $periods $launch], [dict get $periods $capture])}]
      set_max_delay $bound -ignore_clock_latency -from $held_cells -to [get_clocks $capture]
      set_false_path -hold -from $held_cells -to [get_clocks $capture]

      # Scan links between domains end on a scan data pin, which carries no
      # path with the scan enable low; shift mode times them on core_clk.
      set scan_links {}
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$path pin]
        if {[get_property $pin lib_pin_name] eq "SCD"} {
          lappend scan_links $pin
        }
      }
      if {[llength $scan_links]} {
        set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $scan_links
        set_false_path -hold -from [get_clocks $launch] -to $scan_links
      }

      # Stop on a path from any other register into the capturing domain
      set stray {}
      if {[llength $others]} {
        foreach path [find_timing_paths -from $others -to [get_clocks $capture] \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set pin [$path pin]
          if {[get_property $pin lib_pin_name] ne "SCD" && [get_full_name $pin] ni $first_stage_names} {
            lappend stray [get_full_name $pin]
          }
        }
      }
      if {[llength $stray]} {
        error "malambo.sdc: [llength $stray] endpoints on $capture reached from $launch registers that are neither held nor synchronized: [lrange $stray 0 4]"
      }
      puts "malambo.sdc: $launch to $capture, [llength $scan_links] scan links"
    }
  }
}
