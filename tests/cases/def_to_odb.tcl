# Database of a DEF

read_lef $::env(TECH_LEF)
read_def $::env(IN)
write_db $::env(OUT)
