source constraints/ttf_tile_func.sdc
unset_output_delay -clock clk [get_ports cand_data*]
