[tasks]
r1
r2

[options]
mode prove
depth 16
multiclock on

[engines]
smtbmc yices

[script]
r1: read_slang -D IDLE_SELECT=1'b0 --top top_clock_mux clock_mux_idle.sv kit_cells.sv clock_gate.sv clock_mux2.sv clock_or2.sv sync_bit.sv top_clock_mux.sv
r2: read_slang -D IDLE_SELECT=1'b1 --top top_clock_mux clock_mux_idle.sv kit_cells.sv clock_gate.sv clock_mux2.sv clock_or2.sv sync_bit.sv top_clock_mux.sv
prep -top top_clock_mux

[files]
clock_mux_idle.sv tests/formal/clock_mux_idle/clock_mux_idle.sv
kit_cells.sv tests/formal/kit_cells.sv
clock_gate.sv rtl/common/clock_gate.sv
clock_mux2.sv rtl/common/clock_mux2.sv
clock_or2.sv rtl/common/clock_or2.sv
sync_bit.sv rtl/common/sync_bit.sv
top_clock_mux.sv rtl/top/top_clock_mux.sv
