tb/besra_tc_tb.sv
