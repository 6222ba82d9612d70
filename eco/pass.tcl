# Clip level timing pass

# Keep repairing past a partial global route
# repair_timing stops with RSZ-0074 when the global route that the session
# holds for a net does not reach all of its pins. It stopped so on nets that
# the insertion does not touch (_04576_ in the functional pass, _04566_ in
# the slew pass). Such a net is marked dont_touch, so that repair leaves it
# as routed, and repair runs again. Pin swaps ignore the mark (ODB-0372 on
# the next swap), so a repair that stops there runs again without them.
# The marks last for that repair only. Running the repair on Steiner trees
# instead still read the net's global route.
rename repair_timing repair_timing_once
proc repair_timing {args} {
  set kept {}
  for {set round 1} {$round <= 20} {incr round} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 [list repair_timing_once {*}$args]} result options]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {[regexp {RSZ-0074\][^\n]* net '([^']+)'} $log -> net_name]
        && [set net [[ord::get_db_block] findNet $net_name]] ne "NULL"} {
      puts "eco: RSZ-0074 on net $net_name, whose global route is partial, so the net is kept as routed and repair runs again"
      $net setDoNotTouch 1
      lappend kept $net
    } elseif {[regexp {ODB-0372\]} $log] && "-skip_pin_swap" ni $args} {
      puts "eco: a pin swap on a kept net stopped repair, which runs again without pin swaps"
      lappend args -skip_pin_swap
    } else {
      break
    }
  }
  foreach net $kept {
    $net setDoNotTouch 0
  }
  if {[llength $kept]} {
    puts "eco: [llength $kept] nets kept as routed in this repair: [lmap net $kept {$net getName}]"
  }
  if {$failed} {
    return -options $options $result
  }
  return $result
}

source [file join [file dirname [info script]] .. flow eco.tcl]
