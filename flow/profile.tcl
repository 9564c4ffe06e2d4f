# Wall time of each heavy command of a stage script
#
# Runs the stage script named by PROF_SCRIPT and prints a PROF line for every call of the commands
# below that takes 3 s or more, with its minutes and the minutes since the start. It changes nothing
# in the stage. Example, in a scratch folder that holds a copy of flow/ and a build folder with the
# stage's input database:
#
#   XTR_BUILD=build PROF_SCRIPT=flow/global_route.tcl openroad -exit -no_init flow/profile.tcl
set ::prof_t0 [clock milliseconds]
set ::prof_depth 0

proc prof_enter {command op} {
  set ::prof_start([incr ::prof_depth]) [clock milliseconds]
}

proc prof_leave {command code result op} {
  set minutes [expr {([clock milliseconds] - $::prof_start($::prof_depth)) / 60000.0}]
  incr ::prof_depth -1
  if {$minutes >= 0.05} {
    puts [format "PROF %6.1f min at %6.1f: %s" $minutes [expr {([clock milliseconds] - $::prof_t0) / 60000.0}] \
      [string range $command 0 100]]
  }
}

foreach command {read_db read_sdc read_spef global_route repair_design repair_timing detailed_placement
  estimate_parasitics check_antennas repair_antennas clock_tree_synthesis write_db check_placement
  report_checks report_tns report_wns report_worst_slack report_check_types global_connect insert_buffer
  remove_buffers detailed_route exec global_placement} {
  if {[llength [info commands $command]]} {
    trace add execution $command enter prof_enter
    trace add execution $command leave prof_leave
  }
}
source $::env(PROF_SCRIPT)
