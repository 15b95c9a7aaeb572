# Clocks alone, so every port is unconstrained, and one name that matches nothing
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name aclk -period 2352 [get_ports aclk]
set_false_path -to [get_ports iss_missing]
