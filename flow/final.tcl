# Xtr fill and final views

set corners {slow fast}
read_db $::env(XTR_BUILD)/eco.odb
source flow/common.tcl
set block [ord::get_db_block]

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
set ::clock_tree_built 1
read_sdc flow/sdc/xtr.sdc
set_propagated_clock [all_clocks]
# Read the parasitics again, since loads set after them are timed wrongly until then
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
