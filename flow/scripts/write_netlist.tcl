# Netlist of a stage database
read_db $::env(ODB_FILE)
puts "writing $::env(VERILOG_FILE)"
write_verilog $::env(VERILOG_FILE)
