`verilator_config
// status words show only part of the descriptor, map entries are eight bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host.sv" -match "*'desc'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host.sv" -match "*'op_data'*"
// held read data keeps its value through a core reset, so the core reset gates it
lint_off -rule SYNCASYNCNET -file "*rtl/host/host.sv" -match "*'core_rst'*"
// the pin and transaction registers start at the values they load at configuration
lint_off -rule PROCASSINIT -file "*rtl/host/qspi_target.sv" -match "*'pin_*"
lint_off -rule PROCASSINIT -file "*rtl/host/qspi_target.sv" -match "*'step'*"
lint_off -rule PROCASSINIT -file "*rtl/host/qspi_target.sv" -match "*'nibble'*"
lint_off -rule PROCASSINIT -file "*rtl/host/qspi_target.sv" -match "*'command'*"
lint_off -rule PROCASSINIT -file "*rtl/host/qspi_target.sv" -match "*'read_failed'*"
lint_off -rule PROCASSINIT -file "*rtl/host/qspi_target.sv" -match "*'word_sent'*"
lint_off -rule PROCASSINIT -file "*rtl/host/qspi_target.sv" -match "*'out_enable'*"
lint_off -rule PROCASSINIT -file "*rtl/host/qspi_target.sv" -match "*'out_rest'*"
lint_off -rule PROCASSINIT -file "*rtl/host/qspi_target.sv" -match "*'clocked'*"
