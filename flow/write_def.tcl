source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
