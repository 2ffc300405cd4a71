model/gc_model_pkg.sv
tb/gc_tb_pkg.sv
tb/sequim_gc_tb.sv
tb/gc_lane_fill_check.sv
tb/gc_cpl_path_check.sv
