create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 300 -clock clk [get_ports {rst_n state_n_i* locked_n_i clear_counts_n_i request_* rdata_d_i*}]
set_output_delay 300 -clock clk [get_ports rdata_d_o*]
