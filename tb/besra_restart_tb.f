tb/besra_restart_tb.sv
