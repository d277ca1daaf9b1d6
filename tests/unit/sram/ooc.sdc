create_clock -period 10.0 -name clk_core [get_ports clk_core]
create_clock -period 7.5 -name clk_sram [get_ports clk_sram]
