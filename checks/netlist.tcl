# Final netlist from the database

read_db $::env(CHECKS_ODB)

# Leave out cells without signal pins (taps, fill, decap)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "netlist: [llength $physical] physical masters left out: [join $physical {, }]"

write_verilog -remove_cells $physical $::env(CHECKS_NETLIST)
puts "netlist: wrote $::env(CHECKS_NETLIST)"
