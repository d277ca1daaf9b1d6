`verilator_config
// The shared package holds constants for every unit, most unused here.
lint_off -rule UNUSEDPARAM -file "*tso_pkg.sv"
// The RTL has no delays and takes the timescale of the models and the testbench.
lint_off -rule TIMESCALEMOD -file "*tso_pkg.sv"
lint_off -rule TIMESCALEMOD -file "*/rtl/link/*"
// Outputs that a unit does not need are left open on purpose.
lint_off -rule PINCONNECTEMPTY
// The gearing models and the testbench are behavioural and never
// synthesized. They use blocking assignments, initializers and delays that
// are only known at run time on purpose.
lint_off -rule BLKSEQ -file "*/sim/prim/*"
lint_off -rule PROCASSINIT -file "*/sim/prim/*"
lint_off -rule ZERODLY -file "*/sim/prim/*"
lint_off -rule BLKSEQ -file "*/tb_host_link.sv"
lint_off -rule PROCASSINIT -file "*/tb_host_link.sv"
lint_off -rule ZERODLY -file "*/tb_host_link.sv"
// The models keep every parameter of the cell library, used or not.
lint_off -rule UNUSEDPARAM -file "*/sim/prim/*"
// A forced flop looks asynchronous to the lint, and the testbench forces
// these two on purpose.
lint_off -rule SYNCASYNCNET -file "*/rtl/link/*" -match "*transmitter.marker_decided*"
lint_off -rule SYNCASYNCNET -file "*/rtl/link/*" -match "*tx_reset_synchronizer*"
