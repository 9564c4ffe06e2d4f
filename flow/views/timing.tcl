# Timing model of the routed block

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
set view xtr_${mode}_${corner}
set_thread_count 4
file mkdir $work

# Load the routed block
read_db $::env(VIEWS_ODB)
puts "views: $view from $::env(VIEWS_ODB)"
suppress_message STA 1212

# Read the cells of this corner before the macros, so that times are in ps and loads in fF. The
# SRAMs have a typical view only, so every corner reads it.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_spef $::env(VIEWS_SPEF)
puts "views: read $::env(VIEWS_SPEF)"

# Split the port drivers and loads off the constraints. write_timing_model counts the driver of the
# clock port into every arc, and the output load into every clock-to-output value on top of the
# load of its own table, so the model is written without them.
set channel [open $::env(VIEWS_SDC)]
set kept {}
set environment {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    lappend environment $line
  } else {
    lappend kept $line
  }
}
close $channel
foreach command {set_driving_cell set_load} {
  if {[lsearch -regexp $environment "^\\s*$command"] < 0} {
    puts "views: FAIL no $command line in $::env(VIEWS_SDC) to leave out of the model"
    exit 1
  }
}
set channel [open $work/${view}_model.sdc w]
puts $channel [join $kept \n]
close $channel

# Read the constraints of this mode with the clocks propagated through the tree. The constraints set
# variables of their own at the top level, so this script keeps its names apart from theirs.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $work/${view}_model.sdc
set_propagated_clock [all_clocks]

# Let the clock through the gates that this mode holds open
source flow/views/clock_gates.tcl
set opened [open_clock_gates]
puts "views: [llength $opened] clock gate enables held at 1 are set unknown: [lrange $opened 0 3]"

# Write the model
write_timing_model -library_name $view -cell_name xtr $work/${view}_raw.lib
puts "views: wrote $work/${view}_raw.lib"

# Time every output flat, without derates, at no load and at the load of the constraints.
# write_timing_model builds its clock-to-output tables from the output driver alone, without the wire
# from the driver to the pin, so these figures set the ends of the tables. A load is timed only once
# the parasitics are read again.
proc output_timing {} {
  set ps [sta::time_sta_ui 1.0]
  set found {}
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
      if {$path eq "" || ![$path is_output_delay]} {
        continue
      }
      # The tag of the first point names the launching clock edge. Clocks have the default waveform.
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} [[lindex [get_property $path points] 0] tag] -> clock clock_edge]} {
        error "no launching clock in the path to [get_full_name $port]"
      }
      set launch [expr {$clock_edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
      lappend found [list [get_full_name $port] $edge [expr {[$path data_arrival_time] * $ps - $launch}] \
        [get_property $port slew_max_$edge] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    }
  }
  return $found
}
unset_timing_derate
set unloaded [output_timing]
foreach line [lsearch -all -inline -regexp $environment {^\s*set_load}] {
  eval $line
}
read_spef $::env(VIEWS_SPEF)
set channel [open $work/${view}_outputs.txt w]
puts $channel "# port edge arrival_ps slew_ps arrival_at_load_ps slew_at_load_ps load_ff"
foreach bare $unloaded loaded [output_timing] {
  if {[lrange $bare 0 1] ne [lrange $loaded 0 1]} {
    puts "views: FAIL the outputs timed at no load and at their load differ: $bare, $loaded"
    exit 1
  }
  puts $channel [join [concat [lrange $bare 0 3] [lrange $loaded 2 4]]]
}
close $channel
puts "views: timed [llength $unloaded] output edges flat at no load and at their load"

# Put the derates and the drivers back
foreach line [concat [lsearch -all -inline -regexp $kept {^\s*set_timing_derate}] \
  [lsearch -all -inline -regexp $environment {^\s*set_driving_cell}]] {
  eval $line
}

# Record the mean clock arrival at the registers, which the port budgets count from. It is taken with
# the drivers in place, as sign-off takes it.
set channel [open $work/${view}_arrival.txt w]
foreach clock_name [lsort [lmap object [all_clocks] { get_full_name $object }]] {
  set arrival [mean_clock_arrival $clock_name]
  puts $channel "$clock_name $arrival"
  puts [format "views: %s mean arrival %.1f ps" $clock_name $arrival]
}
close $channel

# Save the constraints as the timer holds them, for the assembly constraints
write_sdc -no_timestamp -digits 4 $work/${view}_effective.sdc

# Report the worst slack on each interface, inputs and outputs apart
set interfaces {
  north {emu_step emu_sample*} {emu_stall emu_drive*}
  south {ingress_valid ingress_data* ingress_chan* ingress_last egress_ready}
    {ingress_ready* egress_valid egress_data* egress_chan* egress_last}
  west {reg_req reg_write reg_addr* reg_wdata*} {reg_ack reg_rdata*}
  scan {scan_en scan_mode scan_in*} {scan_out*}
  resets {core_rst_n host_rst_n cfg_rst_n} {}
}
set channel [open $work/${view}_slack.txt w]
puts $channel "# interface direction check slack_ps path"
foreach {interface inputs outputs} $interfaces {
  foreach direction {in out} ports [list $inputs $outputs] {
    if {![llength $ports]} {
      continue
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach check {setup hold} delay {max min} {
      set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay $delay] 0]
      if {$path eq ""} {
        set line "$interface $direction $check - no timed path"
      } else {
        set line [format "%s %s %s %.1f %s to %s" $interface $direction $check [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      puts $channel $line
      puts "views: $line"
    }
  }
}
close $channel
puts "views: $view done"
