tb/besra_row_tb.sv
