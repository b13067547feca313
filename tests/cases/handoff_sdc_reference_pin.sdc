# expect: FAIL counts from a reference pin
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks {clk}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_search.u_clip.s3_last_limited$_DFF_P_/CLK}] [get_ports {cmd_data[0]}]
