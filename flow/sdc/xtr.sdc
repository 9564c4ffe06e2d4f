# Sheffield-XTR constraints (ps, fF)

# Mode: func or shift from sign-off, the flow's own otherwise
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "xtr.sdc: unknown mode $mode"
}
source /opt/signoff/sdc.tcl

# Clocks
if {$mode eq "shift"} {
  set period [dict create core_clk 10000 host_clk 10000 cfg_clk 10000]
} else {
  set period [dict create core_clk 1176 host_clk 2500 cfg_clk 10000]
}
dict for {clock value} $period {
  create_clock -name $clock -period $value [get_ports $clock]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Test controls
if {$mode eq "func"} {
  # Hold scan shift off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Let the reset synchronizers and clock gates work in functional mode.
  set_case_analysis 0 [get_ports scan_mode]
  # Hold the chain inputs, which only reach scan inputs that are off in functional mode.
  set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$mode eq "shift"} {
  # Select the scan path of every flop in shift.
  set_case_analysis 1 [get_ports scan_en]
  # Hold the reset synchronizers released and the clock gates open in shift.
  set_case_analysis 1 [get_ports scan_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

proc port_budget {clock inputs outputs delay} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# Scan ports by the clock of their chain. The chains are stitched after placement, so the clock is
# found in the netlist, back from each scan output through repeaters to the last flop and on to its
# clock port. A port whose chain is not stitched yet gets no budget.
proc scan_chain_clock {port} {
  set net [get_nets -quiet $port]
  set side data
  for {set step 0} {$step < 64 && $net ne ""} {incr step} {
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$source eq ""} {
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      return [expr {$side eq "clock" && $ports ne "" ? [get_full_name $ports] : ""}]
    }
    set cell [get_cells -of_objects $source]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$side eq "data" && [string match SDF* $master]} {
      set side clock
      set net [get_nets -quiet -of_objects [get_pins $name/CLK]]
    } elseif {[regexp {^(BUF|INV|HB[0-9])} $master] || ($side eq "clock" && [string match ICG* $master])} {
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input && name != SE && name != ENA"]]
    } else {
      return ""
    }
  }
  return ""
}
set scan_inputs [dict create core_clk {} host_clk {} cfg_clk {}]
set scan_outputs [dict create core_clk {} host_clk {} cfg_clk {}]
foreach port [get_ports -quiet {scan_out[*]}] {
  set name [get_full_name $port]
  set clock [scan_chain_clock $name]
  if {[dict exists $scan_inputs $clock]} {
    dict lappend scan_outputs $clock $name
    dict lappend scan_inputs $clock [string map {scan_out scan_in} $name]
  }
}

if {$mode eq "shift"} {
  # core_clk ports
  port_budget core_clk [list emu_step {emu_sample[*]} scan_en scan_mode {*}[dict get $scan_inputs core_clk]] \
    [list emu_stall {emu_drive[*]} {*}[dict get $scan_outputs core_clk]] 5000

  # host_clk ports
  port_budget host_clk [list ingress_valid {ingress_data[*]} {ingress_chan[*]} ingress_last egress_ready \
    {*}[dict get $scan_inputs host_clk]] \
    [list {ingress_ready[*]} egress_valid {egress_data[*]} {egress_chan[*]} egress_last \
    {*}[dict get $scan_outputs host_clk]] 5000

  # cfg_clk ports
  port_budget cfg_clk [list reg_req reg_write {reg_addr[*]} {reg_wdata[*]} {*}[dict get $scan_inputs cfg_clk]] \
    [list reg_ack {reg_rdata[*]} {*}[dict get $scan_outputs cfg_clk]] 5000
} else {
  # core_clk: emulator channels, step and stall
  port_budget core_clk {emu_step {emu_sample[*]}} {emu_stall {emu_drive[*]}} 765

  # host_clk: ingress and egress
  port_budget host_clk {ingress_valid {ingress_data[*]} {ingress_chan[*]} ingress_last egress_ready} \
    {{ingress_ready[*]} egress_valid {egress_data[*]} {egress_chan[*]} egress_last} 900

  # cfg_clk: register port
  port_budget cfg_clk {reg_req reg_write {reg_addr[*]} {reg_wdata[*]}} {reg_ack {reg_rdata[*]}} 5000

  # Scan ports get half their own clock period, their share in shift.
  dict for {clock value} $period {
    set inputs [dict get $scan_inputs $clock]
    if {$mode eq "func"} {
      set inputs {}
    }
    port_budget $clock $inputs [dict get $scan_outputs $clock] [expr {$value / 2}]
  }
  # The flow leaves scan_en and scan_mode free, so that shift paths get hold repair.
  if {$mode eq "flow"} {
    port_budget core_clk {scan_en scan_mode} {} [expr {[dict get $period core_clk] / 2}]
    # Give scan_en and scan_mode eight core_clk periods in the flow only, to every clock. They change
    # only in shift, where every clock runs at 10 ns and the shift mode times them, and they are held
    # at 0 in func. At one core_clk period their 24,000-load nets took every pass of setup repair.
    # A bound from the ports outranks the crossing bounds between clocks below.
    set_max_delay 9408 -from [get_ports {scan_en scan_mode}]
  }
}

# Asynchronous resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock host_clk 0 [get_ports host_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# The resets are asserted asynchronously and released through synchronizers in every domain they reach,
# so they get one core_clk period to any flop and no hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {core_rst_n host_rst_n cfg_rst_n}]
# Reset release is synchronized in each domain, so the removal check is replaced by the bound above.
set_false_path -hold -from [get_ports {core_rst_n host_rst_n cfg_rst_n}]

# Clock crossings
# Ingress FIFO words and pointers, and the host side's reset handshakes, reach core_clk only through
# Gray-coded pointers and two-flop synchronizers, so one core_clk period bounds them.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks host_clk] -to [get_clocks core_clk]
# The synchronizers take any arrival time, so these paths have no hold check.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# Egress FIFO words and pointers and the published heads for the credit counts reach host_clk
# through Gray codes and two-flop synchronizers.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks host_clk]
# The synchronizers take any arrival time, so these paths have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
# The register request is synchronized into core_clk, and the address and write data it carries are
# held until the acknowledge returns.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The synchronizers take any arrival time, so these paths have no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge is synchronized into cfg_clk, and the read data it carries is held until the
# request falls.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The synchronizers take any arrival time, so these paths have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
