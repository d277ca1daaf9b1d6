`verilator_config
lint_off -rule UNUSEDPARAM -file "*tso_pkg.sv"
