# expect: FAIL names /opt/signoff
create_clock -name clk -period 1000 [get_ports clk]
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 450 [get_ports {cmd_data[0]}]
