# Closing timing pass

# Move hold delay off setup misses
# Hold repair after the tree can put its delay cell on a driver's output,
# ahead of every load, when the estimated wires still left setup slack. In run
# release-1.1 a sg13g2_dlygate4sd3_1 after a Viterbi read register served one
# scan link, and on the routed wires it put all 33 setup misses at slow, down
# to -0.227 ns. Each hold cell on a path that misses setup on this session's
# extraction is removed before the first setup repair. Hold repair then runs
# below its margin, and it may not create a setup miss, so its delay goes where
# a hold check needs it.
proc hold_cells_on_setup_misses {} {
  set cells [dict create]
  set paths [find_timing_paths -scenes slow -path_delay max -slack_max 0 -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set name [get_full_name $pin]
      if {![string match hold*/X $name]} {
        continue
      }
      set cell [string range $name 0 end-2]
      if {[string match sg13g2_dlygate* [get_property [get_cells $cell] ref_name]]} {
        dict incr cells $cell
      }
    }
  }
  puts "eco: [llength $paths] setup misses at slow, [dict size $cells] hold cells on them: $cells"
  return [dict keys $cells]
}

# Repair setup to a wider margin
# This pass's repair judged the Viterbi metric paths +0.081 ns on its
# estimates in run release-1.1, and they came out -0.035 ns once routed and
# extracted, so setup is repaired to 0.15 ns here.
set close_setup_margin 0.15

rename repair_timing repair_timing_pass
proc repair_timing {args} {
  set index [lsearch -exact $args -setup_margin]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::close_setup_margin
  }
  if {"-setup" in $args && ![info exists ::hold_cells_removed]} {
    set ::hold_cells_removed [hold_cells_on_setup_misses]
    # An empty list would remove every buffer, the clock tree's too
    if {[llength $::hold_cells_removed]} {
      remove_buffers {*}$::hold_cells_removed
      foreach cell $::hold_cells_removed {
        if {[[ord::get_db_block] findInst $cell] ne "NULL"} {
          error "eco: hold cell $cell was not removed"
        }
      }
    }
  }
  uplevel 1 [list repair_timing_pass {*}$args]
}

source [file join [file dirname [info script]] eco.tcl]
