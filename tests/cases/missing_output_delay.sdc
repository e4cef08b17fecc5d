# Implied updates left without an output budget

unset_output_delay -clock clk [get_ports {upd_valid upd_data[*]}]
