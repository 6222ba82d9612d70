# Clip level timing pass

# Keep repairing past a partial global route
# repair_timing stops with RSZ-0074 when the global route that the session
# holds for a net does not reach all of its pins. The clip level's functional
# pass stopped so on net _04576_, which the insertion does not touch. Such a
# net is marked dont_touch, so that repair leaves it as routed, and repair
# runs again, up to 20 times. The marks last for that repair only.
rename repair_timing eco_repair_timing_once
proc repair_timing {args} {
  set kept {}
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 [list eco_repair_timing_once {*}$args]} result options]
    set log [utl::teeStringEnd]
    if {!$failed || $round > 20 || ![regexp {RSZ-0074\][^\n]* net '([^']+)'} $log -> net_name]
        || [set net [[ord::get_db_block] findNet $net_name]] eq "NULL"} {
      break
    }
    puts "eco: RSZ-0074 on net $net_name, whose global route is partial, so the net is kept as routed and repair runs again"
    $net setDoNotTouch 1
    lappend kept $net
  }
  foreach net $kept {
    $net setDoNotTouch 0
  }
  if {[llength $kept]} {
    puts "eco: [llength $kept] nets kept as routed in this repair: [lmap net $kept {$net getName}]"
  }
  return -options $options $result
}

source [file join [file dirname [info script]] .. flow eco.tcl]
