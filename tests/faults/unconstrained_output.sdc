source constraints/ttf_tile_func.sdc
unset_output_delay [get_ports cand_data*]
