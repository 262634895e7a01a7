`verilator_config
// status words show only part of the descriptor, map entries are eight bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host.sv" -match "*'desc'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host.sv" -match "*'op_data'*"
// held read data keeps its value through a core reset, so the core reset gates it
lint_off -rule SYNCASYNCNET -file "*rtl/host/host.sv" -match "*'core_rst'*"
// the pin registers start at the values the IOLOGIC loads at configuration
lint_off -rule PROCASSINIT -file "*rtl/host/qspi_target.sv" -match "*'pin_*"
