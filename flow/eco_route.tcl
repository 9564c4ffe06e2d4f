# Xtr timing ECO: routing of the changed nets
#
# Runs after flow/eco.tcl, in a session of its own on the routing stage's allocator (flow/eco.sh),
# with the technology, the cells and the slow corner's Liberty alone: no constraints and no
# parasitics. It reads the repaired and legalized database (eco_placed.odb), whose changed nets have
# no wires and keep their global routes, and writes eco.odb and the router's markers (eco_drc.rpt).
# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not
# touch, and a second routing call in the same session then broke the wires of nets that were not
# routed again (ODB checkConnectivity) and ended in a segmentation fault. Such a stop therefore ends
# the session, and flow/eco.sh runs this script again on eco_placed.odb, with the wires also taken off
# the nets on the pins that the earlier attempts named in eco_noaccess.txt.
read_db $::env(XTR_BUILD)/eco_placed.odb
source flow/common.tcl
set block [ord::get_db_block]

if {[file exists $build/eco_noaccess.txt]} {
  set file [open $build/eco_noaccess.txt]
  set names [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 62 "[llength $names] nets without an access point on an earlier attempt are routed again"
}
set_thread_count 14

# Route the changed nets, one router step at a time: an incremental pass over the changed nets and
# the markers around them, then the routing stage's repair passes at the markers (its schedule from
# the fourth pass on), until no violation is left. The router's own schedule would rip up every net
# of the die in its second and third passes, 20 minutes each on this design. Its passes take the
# routing stage's 14-gcell windows: the incremental pass still builds a worker for every window of
# the die, and with 7-gcell windows the first pass at the markers, after an incremental pass that
# left 819 violations, grew past the 47.2 GiB of a machine without swap and was killed
# (runs/route_memory.rst).
set eco_schedule {{14 0 3 8 8 8 0.95 3 true}}
foreach scale {1 2 4 8 16} {
  foreach offset {0 -2 -4 -6 -8 -10 -12} {
    lappend eco_schedule [list 14 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] 0 0.95 0 false]
  }
}
foreach offset {0 -4 -8 -12} {
  lappend eco_schedule [list 14 $offset 8 128 512 0 0.9 2 false]
}

# A pin without an access point (DRT-1231) ends the attempt: the nets on such pins are added to
# eco_noaccess.txt, and flow/eco.sh starts the next attempt from eco_placed.odb.
proc route_changed {block report} {
  global build
  utl::teeStringBegin
  set failed [catch {
    detailed_route -single_step_dr -output_drc $report -verbose 1
    set pass 0
    foreach step $::eco_schedule {
      set start [clock milliseconds]
      drt::step_dr {*}$step
      set violations [drt::detailed_route_num_drvs]
      utl::info FLW 60 [format "ECO routing pass %d: %d violations in %.1f min" $pass $violations \
        [expr {([clock milliseconds] - $start) / 60000.0}]]
      incr pass
      if {$violations == 0} {
        break
      }
    }
    drt::step_end
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    utl::error FLW 56 "ECO routing stopped: $message"
  }
  set file [open $build/eco_noaccess.txt a]
  foreach {- name} $pins {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    puts $file [$net getName]
    utl::warn FLW 57 "$name has no access point; net [$net getName] is routed again in the next attempt"
  }
  close $file
  utl::error FLW 63 "ECO routing stopped on pins without an access point"
}
route_changed $block $build/eco_drc.rpt
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  route_changed $block $build/eco_drc.rpt
  incr rounds
}

write_db $build/eco.odb
