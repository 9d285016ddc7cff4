source constraints/ttf_tile_func.sdc
set_false_path -to [get_pins u_no_such_unit/result_q*/D]
