source constraints/func.sdc

# a port name that the design does not have
set_input_delay -clock clk 400 [get_ports theta_strobe*]
