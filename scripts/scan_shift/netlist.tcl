read_db $::env(INPUT)
write_verilog $::env(OUTPUT)
