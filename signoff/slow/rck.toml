# Power and static drop of RCK, revision 0, at the slow corner, for the record
include = ["signoff/rck.toml"]
name = "rck-slow"

[power]
corner = "SS"
