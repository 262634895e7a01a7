`verilator_config
lint_off -rule PINCONNECTEMPTY -file "*fft/fft_pair.sv"
lint_off -rule UNUSEDSIGNAL -file "*fft/fft_delay.sv" -match "*'clk'*"
lint_off -rule UNUSEDSIGNAL -file "*fft/fft_delay.sv" -match "*'rst'*"
lint_off -rule UNUSEDSIGNAL -file "*fft/fft_twiddle.sv" -match "*'value'*"
