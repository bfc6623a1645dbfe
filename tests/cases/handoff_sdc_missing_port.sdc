set_input_delay 2.9 -clock [get_clocks {clk}] -max [get_ports {hit3_valid}]
