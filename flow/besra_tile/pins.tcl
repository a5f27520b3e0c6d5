# PIN ORDER
# West to east: test and control pins, then each byte of vec_data followed by
# two bits of load_data, so that both operands of a product enter side by side,
# then the sums and the chain outputs. The clock pin sits at the middle of the
# edge, over the middle of the tile's clock tree.
set order {}
foreach name {scan_en test_mode scan_in rst_n hold load_valid load_word vec_valid vec_acc vec_first vec_last vec_swap vec_format} {
    lappend order {*}[bus_bits $name]
}
set vec_bits [bus_bits vec_data]
set load_bits [bus_bits load_data]
for {set byte 0} {$byte < 32} {incr byte} {
    lappend order {*}[lrange $vec_bits [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    lappend order {*}[lrange $load_bits [expr {2 * $byte}] [expr {2 * $byte + 1}]]
}
foreach name {sum_valid sum_data scan_out} {
    lappend order {*}[bus_bits $name]
}
set order [linsert $order [expr {[llength $order] / 2}] clk_core]
if {[lsort $order] ne [lsort [signal_ports]]} {
    error "pin order covers [llength $order] of [llength [signal_ports]] ports"
}

# PLACEMENT
# Every pin is on the north edge, on the tracks of the strap layer that the
# straps leave free.
set die_width [expr {$core_sites * 0.054 + 2 * $margin_side}]
spread_pins $order north $pin_layer $margin_side [expr {$die_width - $margin_side}]
