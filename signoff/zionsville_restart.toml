include = "signoff/zionsville_restart_design.toml"
name = "zionsville-restart"
