# the start database of the status ECO as DEF, for the sign-off's comparison
read_db $::env(ECO_START)
write_def $::env(ECO_START_DEF)
