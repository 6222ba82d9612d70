# Timing of an ECO pass's result in one mode, on the pass's own extraction
# Each pass repairs in one mode only, so after each pass this script times
# the saved database in func and in shift (one session a mode), setup and
# hold at slow and hold at fast, on the SPEF that the pass wrote after its
# last route. ECO_STAGE names the pass, REPORT_MODE the mode.

source [file join [file dirname [info script]] common.tcl]
set stage $::env(ECO_STAGE)
set report_mode $::env(REPORT_MODE)
load_design $::env(BUILD)/$stage/malambo_chip.odb
set ::clock_tree_built 1
set ::env(MALAMBO_MODE) $report_mode
read_sdc $::project_dir/constraints/malambo.sdc
set folder $::env(BUILD)/$stage/reports
read_spef -corner slow $::env(BUILD)/$stage/eco_slow.spef
read_spef -corner fast $::env(BUILD)/$stage/eco_fast.spef

# Worst slack and its path's ends, one line per check (the paths of all
# groups sorted by slack, so that the ends are the worst path's)
set lines {}
foreach {corner delay check} {slow max setup slow min hold fast min hold} {
  set scene [sta::find_scene $corner]
  set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
  set ends "-"
  set path [lindex [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    set pins [[$path path] pins]
    set ends "[get_full_name [lindex $pins end]] -> [get_full_name [$path pin]]"
  }
  lappend lines [format "mode: %s %s %s %.4f %s" $report_mode $check $corner $slack $ends]
  report_checks -scenes $corner -path_delay $delay -group_path_count 5 -format end \
    > $folder/${report_mode}_${check}_$corner.txt
}
set file [open $folder/modes_$report_mode.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
