# expect: PASS
current_design citrine_ibc
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 706.9873 -clock [get_clocks {clk}] -max -add_delay [get_ports {cmd_data[0]}]
set_false_path -hold\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
