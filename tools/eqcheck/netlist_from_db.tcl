# write the Verilog netlist of a layout database: laypnr netlist_from_db.tcl with DB and OUT in the environment
read_db $::env(DB)
write_verilog $::env(OUT)
