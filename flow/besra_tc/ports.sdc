# CLOCK MARGINS
# The specification's setup margin of each clock, as its capturing clock, and
# the hold margin of both (ps).
set ::clock_setup_margin {clk_core 30 clk_fabric 60}
set ::clock_hold_margin 8
set_clock_uncertainty -setup [dict get $::clock_setup_margin clk_core] [get_clocks clk_core]
set_clock_uncertainty -setup [dict get $::clock_setup_margin clk_fabric] [get_clocks clk_fabric]
set_clock_uncertainty -hold $::clock_hold_margin [get_clocks {clk_core clk_fabric}]

# CLOCK-PIN WINDOW
# The chip's tree drives clk_core and clk_fabric from one source, and may
# deliver clk_fabric up to this many ps before or after clk_core (the
# integration notes' window). Paths between the two clocks take the window as
# uncertainty on top of the margins above, for setup and hold, in both
# directions, so that every analysis of the macro times it.
set ::clock_pin_window 25
foreach {from to} {clk_core clk_fabric clk_fabric clk_core} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup \
        [expr {[dict get $::clock_setup_margin $to] + $::clock_pin_window}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold \
        [expr {$::clock_hold_margin + $::clock_pin_window}]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The banks have a typical view only, so their own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {stream_in_credit stream_out_data* stream_out_valid}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# STREAM, WEST AND EAST
set stream_inputs [get_ports {stream_in_data* stream_in_valid stream_out_credit}]
set_input_delay {*}$core -max 500 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set stream_outputs [get_ports {stream_in_credit stream_out_data* stream_out_valid}]
set_output_delay {*}$core -max 500 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# FILL, NORTH
set fill_inputs [get_ports {fill_data* fill_addr* fill_valid}]
set_input_delay {*}$fabric -max 550 $fill_inputs
set_input_delay {*}$fabric -min 0 $fill_inputs
set_output_delay {*}$fabric -max 550 [get_ports fill_ready]
set_output_delay {*}$fabric -min 0 [get_ports fill_ready]

# RESULTS, SOUTH
set_input_delay {*}$core -max 400 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_data* result_valid result_last}]
set_output_delay {*}$core -max 400 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# AXI4-LITE, NORTH
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_input_delay {*}$fabric -max 800 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_output_delay {*}$fabric -max 800 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# RESETS
# rst_core_n and rst_fabric_n are asynchronous at the pins and enter two-flop
# synchronizers; the bound keeps the wire to the first flop within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# The reset pins have no clock, so they carry no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
