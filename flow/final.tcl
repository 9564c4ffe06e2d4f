# Xtr fill and final views

set corners {slow fast}
read_db $::env(XTR_BUILD)/eco.odb
source flow/common.tcl
set block [ord::get_db_block]

# Time the routed database from its own wires, extracted in a session of its own (extraction drops
# the router's patches from the database that it reads), and swap threshold voltages where setup,
# hold or slew still miss. The swap keeps every wire, so the parasitics stay as extracted.
set ::env(XTR_EXTRACT_ODB) $build/eco.odb
set ::env(XTR_EXTRACT_SPEF) $build/final_before.spef
exec openroad -exit -no_init flow/extract.tcl > $build/final_before.log 2>@1

# Read the constraints after the parasitics: the port budgets take as reference the register
# nearest the mean clock arrival, and chosen from unloaded clock nets it was 13.4 ps late at FF on
# the host_clk inputs. Read the parasitics again after the constraints' loads.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_before.spef
}
set ::clock_tree_built 1
read_sdc flow/sdc/xtr.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_before.spef
}
utl::info FLW 67 [format "routed database: setup %.1f ps, hold %.1f ps, %d slew misses" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count]]
source flow/vt_swap.tcl
file delete $build/final_before.spef

# Fill the rows. Decap cells are left out, because after routing they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the views before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract, and time each corner from its own parasitics
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

# Report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay min_max -format slack_only
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -corner fast -digits 1
report_clock_skew
