`verilator_config
lint_off -rule UNUSEDPARAM -file "*tso_pkg.sv"
lint_off -rule PINCONNECTEMPTY -file "*sram_controller.sv" -match "*write_ready*"
lint_off -rule PINCONNECTEMPTY -file "*sram_controller.sv" -match "*write_room*"
lint_off -file "*sim/prim/*"
lint_off -rule UNUSEDSIGNAL -file "*sram_controller.sv" -match "*'dq_rise_unused'*"
