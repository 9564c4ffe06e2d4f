# Port timing of the routed block, flat, as its Liberty model states it

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECKS_CORNER)
set check_mode $::env(CHECKS_MODE)
set_thread_count 4

# Load the database, this corner's cells and the typical SRAM views
if {![file exists $::env(CHECKS_ODB)] || ![file exists $::env(CHECKS_SPEF)]} {
  puts "liberty_model: FAIL no database $::env(CHECKS_ODB) or parasitics $::env(CHECKS_SPEF)"
  exit 1
}
read_db $::env(CHECKS_ODB)
puts "liberty_model: read $::env(CHECKS_ODB), mode $check_mode, corner $corner"
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Read the constraints without the input drivers, as the model is written, and without derates,
# which write_timing_model leaves out. The output loads stay, so that clock-to-output is timed at the
# load the model is read at.
set channel [open flow/sdc/xtr.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
close $channel
set channel [open $::env(CHECKS_FLAT).sdc w]
puts $channel [join $kept \n]
close $channel
set ::env(SIGNOFF_MODE) $check_mode
set ::clock_tree_built 1
read_sdc $::env(CHECKS_FLAT).sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECKS_SPEF)
puts "liberty_model: read $::env(CHECKS_SPEF)"
unset_timing_derate

# Let the clock through the gates that this mode holds open, as the model's session does
source flow/views/clock_gates.tcl
puts "liberty_model: [llength [open_clock_gates]] clock gate enables held at 1 set unknown"

# Clock ports and the clocks that they carry
set clock_ports [dict create]
foreach clock_object [all_clocks] {
  foreach source [get_property $clock_object sources] {
    dict set clock_ports [get_full_name $source] [get_full_name $clock_object]
  }
}

set channel [open $::env(CHECKS_FLAT) w]
puts $channel "# kind port clock edge value_ps load_ff"
set ps [sta::time_sta_ui 1.0]

# Setup and hold of each input against the clock that launches its input delay: the data delay from
# the port, plus the check's margin, less the capture clock's insertion delay. Paths to another
# clock and bounds set by set_max_delay are no part of the model.
set inputs 0
foreach port [lsort -dictionary [lmap object [all_inputs] { get_full_name $object }]] {
  if {[dict exists $clock_ports $port]} {
    continue
  }
  set timed 0
  foreach edge {rise fall} {
    foreach check {setup hold} delay {max min} {
      set worst ""
      set clock_name ""
      foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1] {
        if {![$path is_check] || [$path is_path_delay]} {
          continue
        }
        set start_clock [get_full_name [get_property $path startpoint_clock]]
        if {$start_clock ne [get_full_name [get_property $path endpoint_clock]]} {
          continue
        }
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set data [expr {[$path data_arrival_time] * $ps - $start}]
        set clock_delay [expr {[$path target_clk_delay] * $ps}]
        set margin [expr {[$path margin] * $ps}]
        set value [expr {$check eq "setup" ? $data + $margin - $clock_delay : $clock_delay + $margin - $data}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set clock_name $start_clock
        }
      }
      if {$worst ne ""} {
        puts $channel [format "%s %s %s %s %.3f -" $check $port $clock_name $edge $worst]
        set timed 1
      }
    }
  }
  if {!$timed} {
    puts $channel "untimed $port - - - -"
  }
  incr inputs
  if {$inputs % 100 == 0} {
    puts "liberty_model: $inputs inputs timed"
  }
}

# Clock-to-output and transition of each output at its load, from the launching clock edge at the
# clock port
set outputs 0
foreach port [lsort -dictionary [lmap object [all_outputs] { get_full_name $object }]] {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  set timed 0
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
    if {$path eq "" || ![$path is_output_delay]} {
      continue
    }
    # The tag of the first point names the launching clock edge. Clocks have the default waveform.
    set first [lindex [get_property $path points] 0]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} [$first tag] -> clock_name clock_edge]} {
      puts "liberty_model: FAIL cannot read the launching clock of $port from the tag [$first tag]"
      exit 1
    }
    set clock_object [get_clocks $clock_name]
    set edge_time [expr {$clock_edge eq "^" ? 0.0 : [get_property $clock_object period] / 2.0}]
    set value [expr {[$path data_arrival_time] * $ps - $edge_time}]
    puts $channel [format "output %s %s %s %.3f %.3f" $port $clock_name $edge $value $load]
    # The port's worst transition of that edge (in ps, as get_property gives it), which the model's
    # rise_transition or fall_transition table gives at the same load
    puts $channel [format "transition %s %s %s %.3f %.3f" $port $clock_name $edge \
      [get_property [get_ports $port] slew_max_$edge] $load]
    set timed 1
  }
  if {!$timed} {
    puts $channel "untimed $port - - - -"
  }
  incr outputs
}
close $channel
puts "liberty_model: $inputs inputs and $outputs outputs written to $::env(CHECKS_FLAT)"
