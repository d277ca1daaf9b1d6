`verilator_config
lint_off -rule UNUSEDPARAM -file "*tso_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*header_generator.sv" -match "*'context_request'*"
