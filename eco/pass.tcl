# Clip level timing pass

# Repair again on Steiner trees after RSZ-0074
# On a routed database repair_timing builds a net's buffer tree from the
# session's global route, which holds only the nets that the session has
# routed again. It stopped with RSZ-0074 on nets that the insertion did not
# touch (_04576_ in the functional pass, _04566_ in the slew pass), and it
# could buffer none of the clip's nets (RSZ-0075). After such a stop, repair
# runs once more with the placement source in place of the detailed-routing
# source that it picks, so that it builds trees from the pins' places.
# Marking the net dont_touch instead stopped the next pin swap on it
# (ODB-0372).
set routed_source {est::set_parasitics_src "detailed_routing"}
set body [info body repair_timing]
if {[string first $routed_source $body] < 0} {
  error "eco: repair_timing no longer sets the parasitics source as expected"
}
proc repair_timing_on_placement args [string map [list $routed_source {est::set_parasitics_src "placement"}] $body]
rename repair_timing repair_timing_on_routes

proc repair_timing {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 [list repair_timing_on_routes {*}$args]} result options]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return $result
  }
  if {![regexp {RSZ-0074\][^\n]* net '([^']+)'} $log -> net_name]} {
    return -options $options $result
  }
  puts "eco: RSZ-0074 on net $net_name, so repair runs again on Steiner trees"
  uplevel 1 [list repair_timing_on_placement {*}$args]
}

source [file join [file dirname [info script]] .. flow eco.tcl]
