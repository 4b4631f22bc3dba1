source flow/lib/common.tcl

# placed netlist for simulation and equivalence
read_db $build/placed.odb
write_verilog $build/placed.v
