# Static IR drop of the ECO database with the memory BIST's activity.
# Everything but the workload is zionsville-restart's.
include = "signoff/zionsville_restart_design.toml"
name = "zionsville-restart-bist"

[power]
mode = "bist"
workload = "test=bist"
