# CLOCK MARGINS
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The top registers vec_, load_, hold and rst_n at the centre of the band and
# drives them over the tile rows, so they reach the farthest tile about 350 ps
# after the clock; 500 ps leaves margin for the repeaters. Sums go to the drain
# registers in the band over the same distance, under the same budget.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set tile_inputs [get_ports {rst_n vec_* load_* hold}]
set_input_delay {*}$core -max 500 $tile_inputs
# EARLIEST ARRIVAL OF THE BAND INPUTS
# The minimum input delays follow the top's routed timing at FF, less a
# margin (band_inputs.tcl): 24 ps for rst_n, 21 for vec_*, 6 for load_* and
# 103 for hold.
source [file join [file dirname [info script]] band_inputs.tcl]
foreach pattern [dict keys $tile_input_earliest] {
    set_input_delay {*}$core -min [tile_input_min $pattern] [get_ports $pattern]
}
set tile_outputs [get_ports {sum_*}]
set_output_delay {*}$core -max 500 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs
