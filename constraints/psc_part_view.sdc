set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]

# scan_en stays free, unlike in the functional mode, so that every view carries its setup and
# hold arcs and the top can time the enable into each partition

# no driving cell on clk, so that the timing views leave the top's clock buffer out of every arc
source constraints/psc_part_ports.sdc
