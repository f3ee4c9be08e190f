# A clock-path slew limit of 1 ps, below the 30 ps that the clock ports bring
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_input_transition 30 [get_ports {core_clk ring_clk}]
set_max_transition -clock_path 1 [all_clocks]
