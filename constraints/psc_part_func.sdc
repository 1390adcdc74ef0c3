set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]

# the functional mode holds every scan flop and clock gate out of test
set_case_analysis 0 [get_ports scan_en]

source constraints/psc_part_clk_driver.sdc
source constraints/psc_part_ports.sdc
