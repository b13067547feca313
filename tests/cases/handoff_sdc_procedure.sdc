# expect: FAIL invalid command name "mean_clock_arrival"
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max [mean_clock_arrival clk] [get_ports {cmd_data[0]}]
