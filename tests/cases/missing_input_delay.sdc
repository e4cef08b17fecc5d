# Update ready left without an input budget

unset_input_delay -clock clk [get_ports upd_ready]
