`verilator_config

// Count only the RTL
coverage_off -file "*/tb/*"
coverage_off -file "*/sim/prim/*"
