# Xtr extraction of a routed database

# Extraction changes the wires that it reads (it drops the router's patches), so it runs in a
# session of its own that writes nothing but the parasitics.
read_db $::env(XTR_EXTRACT_ODB)
source flow/common.tcl
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(XTR_EXTRACT_SPEF)
