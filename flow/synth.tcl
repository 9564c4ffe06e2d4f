# Xtr synthesis

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(XTR_BUILD)
set period $::env(CORE_PERIOD_PS)
file mkdir $build/lib

# Unpack the slow-corner libraries
proc unpacked {pattern} {
  global platform build
  set found {}
  foreach source [lsort [glob $platform/lib/NLDM/$pattern]] {
    set target $build/lib/[file rootname [file tail $source]]
    if {[file extension $source] ne ".gz"} { set target $build/lib/[file tail $source] }
    if {![file exists $target]} {
      if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source > $target
      } else {
        file copy -force $source $target
      }
    }
    lappend found $target
  }
  return $found
}

set map_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  lappend map_libs {*}[unpacked asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
}
set rvt_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  lappend rvt_libs {*}[unpacked asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*]
}
set seq_lib [lsearch -inline $map_libs *SEQ_LVT*]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Read kit cells and macros as black boxes
foreach lib [concat $map_libs $rvt_libs] { read_liberty -lib $lib }
read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib
read_liberty -lib $platform/lib/NLDM/fakeram7_256x32.lib

# Read the design
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top xtr]
if {[info exists ::env(XTR_DEFINES)]} {
  foreach define $::env(XTR_DEFINES) { lappend slang_args -D $define }
}
if {[info exists ::env(NUM_CHANNELS)] && $::env(NUM_CHANNELS) ne ""} {
  lappend slang_args -G NUM_CHANNELS=$::env(NUM_CHANNELS)
}
read_slang {*}$slang_args {*}$::env(XTR_FILES)
hierarchy -check -top xtr

# Keep one module per unit of the top
setattr -mod -set keep_hierarchy 1 xtr/t:* %M
flatten

# Keep every RTL register as its own flop
# Sign-off's rtl check pairs flops with RTL registers by name. Left alone, synth joins the words
# of a register array into wide rows named after the row, merges flops that load the same value
# and recodes state machines, which leaves thousands of flops unpaired or paired with the wrong
# word. Keeping them costs a few duplicate flops per channel.
yosys proc
memory_collect
memory_map
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$adff} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$dffsr} {t:$dffsre}

synth -top xtr -nofsm -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

# Map flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setattr -unset keep t:DFF* t:SDF* t:ASYNC*
setundef -zero
set liberty_args {}
foreach lib $map_libs { lappend liberty_args -liberty $lib }
# Leave buffering and sizing to placement, which sees the wires.
abc -D $period {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Count cells per unit
tee -q -o $build/synth_units.json stat -json {*}$liberty_args

# Flatten and clean up
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
# insbuf adds its buffers in an order that changes from run to run. Name each after the net that it
# drives and sort the design, so that every run writes the same netlist.
autoname {c:$auto$insbuf*}
sort
check -assert -mapped
tee -q -o $build/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
