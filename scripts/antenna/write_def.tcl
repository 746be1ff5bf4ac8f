read_db $::env(FLOW_DEF_SOURCE)
write_def $::env(FLOW_DEF)
