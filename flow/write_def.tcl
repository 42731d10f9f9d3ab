# a stage's database as DEF, for the checks that read DEF
read_db $::env(IN_FILE)
write_def $::env(OUT_FILE)
