`verilator_config
lint_off -rule PINMISSING -file "*common/dsp_product.sv"
