# Xtr timing ECO: timing of the routed result
#
# Runs after flow/eco_route.tcl (flow/eco.sh). It extracts eco.odb in a session of its own and
# reports the result's slack at both corners (FLW-0043), by which flow/eco.sh decides on another
# round, with its slew and capacitance misses and worst setup paths. It writes no database.

set corners {slow fast}
read_db $::env(XTR_BUILD)/eco.odb
source flow/common.tcl

# Time each corner from the wires of a database, extracted in a session of its own
proc extract {odb name} {
  global build
  set ::env(XTR_EXTRACT_ODB) $odb
  set ::env(XTR_EXTRACT_SPEF) $build/$name.spef
  exec openroad -exit -no_init flow/extract.tcl > $build/$name.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}

# As in flow/eco.tcl: the parasitics before the constraints, so that the port budgets take their
# reference register from wired clock nets, and again after the constraints' loads
extract $build/eco.odb eco_after
set ::clock_tree_built 1
read_sdc flow/sdc/xtr.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_after.spef
}
utl::info FLW 43 [format "after the ECO: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
