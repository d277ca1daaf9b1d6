`verilator_config
// Package constants serve the other units too
lint_off -rule UNUSEDPARAM -file "*/tso_pkg.sv"
