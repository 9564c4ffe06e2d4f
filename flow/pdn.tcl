# Xtr power grid

package require json
read_db $::env(XTR_BUILD)/pins.odb
source flow/common.tcl
set channel [open $build/floorplan.json]
set plan [json::json2dict [read $channel]]
close $channel

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M6 straps off the spine side of both bank rows, which the return buses use. The blockages
# stand only while the grid is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan bands row_a] row_a_y0 row_a_y1
lassign [dict get $plan bands row_b] row_b_y0 row_b_y1
set keepouts {}
foreach {y0 y1} [list $row_a_y0 [expr {($row_a_y0 + $row_a_y1) / 2}] [expr {($row_b_y0 + $row_b_y1) / 2}] $row_b_y1] {
  lappend keepouts [odb::dbObstruction_create $block $m6 \
    [expr {round($core_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# Core grid: rails, straps and the chip grid, whose M8 and M9 straps are the block pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand on the M5 track grid (48 nm from x = 12 nm): each pair sits at the same place
# against the tracks, 112 tracks apart, and keeps nine tracks from the signal routing, the fewest
# that a 120 nm strap (72 nm of spacing to a signal wire, by the LEF's width table) allows. At a
# pitch of 5.4 um (112.5 tracks) every second pair stood half a track off and kept ten, with the wire
# of the nearest track on each side touching a strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M7}
# Space the M6 to M7 and M8 to M9 cuts as the kit's deck wants, wider than the generator's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids join the SRAMs' M4 rails from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Check that every supply reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
