# Clock arrival at the port registers and SRAMs

source [file join [file dirname [info script]] load_corner.tcl]

# Tell flops by their master
proc is_flop {cell} {
  return [string match sg13g2_*df* [get_property $cell ref_name]]
}

# Find a pin of a cell by its library name
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# Find the first flops on the paths from or to some pins, through logic
proc first_flops {pins toward} {
  set found [dict create]
  set seen [dict create]
  set queue [lmap pin $pins {get_nets -of_objects $pin}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set wanted [expr {$toward eq "loads" ? "input" : "output"}]
    set onward [expr {$toward eq "loads" ? "output" : "input"}]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $wanted} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[is_flop $cell]} {
        dict set found [get_full_name $cell] $cell
        continue
      }
      foreach next [get_pins -of_objects $cell] {
        if {[get_property $next direction] eq $onward && [llength [get_nets -quiet -of_objects $next]]} {
          lappend queue [get_nets -of_objects $next]
        }
      }
    }
  }
  return [dict values $found]
}

# Pins of pads, by pad name
proc pad_pins {pattern pin} {
  return [lmap cell [get_cells $pattern] {cell_pin $cell $pin}]
}

# Latest clock arrival at a clock pin, less the edge that launched it
# A flop behind the sample clock's inverter is clocked by the falling edge, so
# its rising arrival comes half a period after its falling one.
proc latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise]} {
    return ""
  }
  if {[string is double -strict $fall] && $rise > $fall} {
    set clock [lindex [get_property $pin clocks] 0]
    set rise [expr {$rise - [get_property $clock period] / 2.0}]
  }
  return $rise
}

# Spread of the latencies of a group
proc spread {title pins} {
  set values [lsort -real [lsearch -all -inline -not [lmap pin $pins {latency $pin}] {}]]
  if {[llength $values] < [llength $pins]} {
    puts "latency: $::corner $title: [expr {[llength $pins] - [llength $values]}] pins have no clock"
    incr ::failures
  }
  if {![llength $values]} {
    puts "latency: $::corner $title: none found"
    incr ::failures
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "latency: %s %-22s %4d pins  %6.3f to %6.3f ns, mean %6.3f, spread %5.3f" $::corner $title \
    [llength $values] [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
}

set failures 0
set clock_pins {}
foreach {title pads pin toward} {
  "host inputs" {u_pad_hst_in_* u_pad_hst_out_ready} p2c loads
  "host outputs" {u_pad_hst_out_* u_pad_hst_in_ready} c2p drivers
  "status outputs" {u_pad_sts_*} c2p drivers
  "sample inputs" {u_pad_smp_data*} p2c loads
} {
  set start {}
  foreach pattern $pads {
    foreach cell [get_cells $pattern] {
      if {[cell_pin $cell $pin] ne ""} {
        lappend start [cell_pin $cell $pin]
      }
    }
  }
  set flops [first_flops $start $toward]
  spread $title [lmap flop $flops {cell_pin $flop CLK}]
}

# SRAM clocks, and the bank output registers behind each bank
# A bank's read leaves about 1.1 ns at the slow corner for wire and skew, so
# the registers that take its data must be clocked no earlier than the bank.
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
spread "SRAM clocks" [lmap sram $srams {cell_pin $sram A_CLK}]
foreach sram $srams {
  if {[get_property $sram ref_name] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    continue
  }
  set data {}
  foreach pin [get_pins -of_objects $sram] {
    if {[string match A_DOUT* [get_property $pin lib_pin_name]] && [llength [get_nets -quiet -of_objects $pin]]} {
      lappend data $pin
    }
  }
  set bank_clock [latency [cell_pin $sram A_CLK]]
  set registers [lmap flop [first_flops $data loads] {latency [cell_pin $flop CLK]}]
  if {![llength $registers]} {
    puts "latency: $corner [get_full_name $sram]: no output registers found"
    incr failures
    continue
  }
  set earliest [tcl::mathfunc::min {*}$registers]
  set lead [expr {$bank_clock - $earliest}]
  set verdict [expr {$lead > 0.0 ? "FAIL" : "pass"}]
  puts [format "latency: %s %-60s A_CLK %6.3f ns, %2d registers from %6.3f ns: %s" $corner [get_full_name $sram] \
    $bank_clock [llength $registers] $earliest $verdict]
  if {$lead > 0.0} {
    incr failures
  }
}
puts "latency: $corner [expr {$failures ? "FAIL" : "pass"}]"
