source flow/setup.tcl
read_libs
read_db $::env(DB_IN)
set level [[ord::get_db_block] getName]
set out $::env(OUT_DIR)

# NETLISTS
# The physical netlist keeps the fill and tap cells and the supply connections, for layout against
# schematic; the other has neither, for simulation and timing.
write_verilog -include_pwr_gnd $out/${level}_physical.v
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_* DECAP*} $out/$level.v
