[options]
mode prove
multiclock on
timeout 900

[engines]
abc &get; &scorr; &put; pdr

[script]
read_slang --top write_error_miter --ignore-timing erx_pkg.sv erx_clock_mux.sv erx_clock_gate.sv erx_reset_sync.sv erx_clock_reset.sv erx_axil_slave.sv erx_registers.sv erx_registers_mutant.sv asap7_cells.sv write_error_miter.sv
prep -top write_error_miter
flatten
setundef -init -zero

[files]
erx_pkg.sv
erx_clock_mux.sv
erx_clock_gate.sv
erx_reset_sync.sv
erx_clock_reset.sv
erx_axil_slave.sv
erx_registers.sv
erx_registers_mutant.sv
asap7_cells.sv
write_error_miter.sv
