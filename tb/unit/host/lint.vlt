`verilator_config
// the shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*kinvara_pkg.sv"
// simulation-only cell models, not synthesized
lint_off -file "*tb/primitives/*"
