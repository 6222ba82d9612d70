# Slew at every pin of the clock tree

# Record the clock-path slew limits as the SDC sets them
set clock_path_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
  if {"-clock_path" in $args} {
    lassign $words value objects
    foreach clock $objects {
      set name [get_name $clock]
      if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] load_corner.tcl]
set prefix "slew: $corner $mode"
if {![dict size $clock_path_limits]} {
  puts "$prefix: the SDC sets no clock-path slew limit"
  puts "$prefix FAIL"
  return
}
puts "$prefix: limits [dict get $clock_path_limits]"

# Judge every pin on a clock net against its clocks' limit
set pins 0
set over {}
set worst {0 ""}
foreach db_net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets [$db_net getName]]] {
    set limit ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $clock_path_limits $name] && ($limit eq "" || [dict get $clock_path_limits $name] < $limit)} {
        set limit [dict get $clock_path_limits $name]
      }
    }
    if {$limit eq ""} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr pins
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin] $limit]
    }
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin] $limit]
    }
  }
}
puts [format "%s: %d clock pins, worst %.3f ns at %s (limit %s)" $prefix $pins {*}$worst]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "%s: over the limit: %.3f ns at %s (limit %s)" $prefix {*}$entry]
}
puts "$prefix: [llength $over] pins over the limit"
puts "$prefix [expr {[llength $over] || !$pins ? "FAIL" : "pass"}]"
