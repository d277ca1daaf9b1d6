`verilator_config
// Behavioural primitive models are simulation code, not RTL
lint_off -file "*sim/prim/*"

// Package constants are shared, and no unit uses all of them
lint_off -rule UNUSEDPARAM -file "*rtl/common/tso_pkg.sv"

// Each reset is asserted asynchronously and released synchronously, so units may sample it either way
lint_off -rule SYNCASYNCNET -file "*rtl/top/ouachita_top.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/mac/mac.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/link/link_sync_reset.sv"
lint_off -rule ZERODLY

// Status outputs of the shared FIFOs and cells are left open where a user has no need for them
lint_off -rule PINCONNECTEMPTY

// The header generator takes the whole send record but needs only its header fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/hdr/header_generator.sv" -match "*context_request*"

// Read data is taken on the falling edge alone, so the rising-edge outputs of the DQ input cells stay open
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_controller.sv" -match "*dq_rise_unused*"
