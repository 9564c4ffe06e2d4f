# Timing session for the checks

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECKS_CORNER)
set_thread_count 4

# Load the database
if {![file exists $::env(CHECKS_ODB)]} {
  puts "$check: FAIL no database $::env(CHECKS_ODB)"
  exit 1
}
read_db $::env(CHECKS_ODB)
puts "$check: read $::env(CHECKS_ODB), corner $corner"

# Silence the kit's known output-pin timing groups
suppress_message STA 1212

# Read the cells before the macros, so that times are in ps and loads in fF.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}

# The SRAMs have a typical view only, so every corner reads it.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Read the functional constraints
set ::env(SIGNOFF_MODE) func
read_sdc flow/sdc/xtr.sdc
set placement [expr {[info exists ::env(CHECKS_PARASITICS)] && $::env(CHECKS_PARASITICS) eq "placement"}]

# Propagate the clocks through the tree. A placed database without one is timed with ideal clocks.
set tree_built 1
foreach clock {core_clk host_clk cfg_clk} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    incr registers [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  if {$registers > 1} {
    set tree_built 0
    puts "$check: $clock drives $registers registers with no clock tree between"
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
} elseif {$placement} {
  puts "$check: clocks are ideal"
} else {
  puts "$check: FAIL no clock tree"
  exit 1
}

# Read the extracted parasitics. Estimates from placement serve only while no routed database exists.
if {$placement} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "$check: parasitics estimated from placement, not extracted"
} elseif {[file exists $::env(CHECKS_SPEF)]} {
  read_spef $::env(CHECKS_SPEF)
  puts "$check: read $::env(CHECKS_SPEF)"
} else {
  puts "$check: FAIL no parasitics $::env(CHECKS_SPEF)"
  exit 1
}

# Apply edits, for a run that must fail
if {[info exists ::env(CHECKS_EDIT)] && $::env(CHECKS_EDIT) ne ""} {
  puts "$check: applying $::env(CHECKS_EDIT)"
  source $::env(CHECKS_EDIT)
}
