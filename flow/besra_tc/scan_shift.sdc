# CLOCKS
# Both clocks shift at the same period from one source.
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fabric -period 5000 [get_ports clk_fabric]

# MODE
# Scan shift: scan_en selects every flop's scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test_mode opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
set_input_delay {*}$core -max 1000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 1000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
