create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk 150 [get_ports {vote_word[*] vote_valid rst_n slice_id[*] scan_in[*]}]
set_output_delay -clock clk 150 [get_ports {cand_data[*] scan_out[*]}]
set_input_delay -clock clk 150 [get_ports vote_ready]
