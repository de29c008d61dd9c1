# Routed-database extraction for the ECO

read_db $::env(DPI_RESULTS)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(DPI_RESULTS)/5_route.spef
