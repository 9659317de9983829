# Power and static drop of DCK at the slow corner, for the record
include = ["signoff/dck.toml"]
name = "dck-slow"

[power]
corner = "SS"
