`verilator_config
// the FIFO's block RAMs leave port A's read data and the upper byte lanes open
lint_off -rule PINMISSING -file "*lane/lane_fifo.sv"
lint_off -rule UNUSEDSIGNAL -file "*lane/lane_fifo.sv" -match "*'read_bits'*"
