tb/besra_reset_x_tb.sv
