# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]

# MODE
# Functional mode: no shift, so every flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode is off, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
