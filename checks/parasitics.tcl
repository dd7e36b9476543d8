# the routed database has no parasitics of its own until sign-off has run, so extract them from its wires
read_db $::env(ROUTED_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(SPEF_OUT)
