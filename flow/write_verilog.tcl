read_db $::env(VERILOG_IN)
write_verilog $::env(VERILOG_OUT)
