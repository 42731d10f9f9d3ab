source flow/common.tcl

read_libraries
read_db $::env(IN_FILE)
write_verilog $::env(OUT_FILE)
