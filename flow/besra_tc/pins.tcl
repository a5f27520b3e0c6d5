# STREAM, WEST AND EAST
# Both stream ports lie on M4 within the band, bit 0 lowest. Each east pin is
# placed at the exact height of its west partner, so that neighbouring cores
# abut pin to pin.
set west {}
set east {}
foreach {in out} {stream_in_data stream_out_data stream_in_valid stream_out_valid stream_in_credit stream_out_credit} {
    lappend west {*}[bus_bits $in]
    lappend east {*}[bus_bits $out]
}
set heights [spread_pins $west west $stream_pin_layer [expr {$band_bottom + 2}] [expr {$band_top - 2}]]
set layer [[ord::get_db_tech] findLayer $stream_pin_layer]
set pin_width [microns [$layer getWidth]]
foreach port $east y $heights {
    place_pin -pin_name $port -layer $stream_pin_layer -location [list [expr {$die_width - 0.2}] $y] -pin_size [list 0.4 $pin_width]
}

# NORTH EDGE
# Above each column go the chain pins of its two tiles. Column 0 also takes
# AXI4-Lite and columns 1 and 2 the fill port, nearest the band's centre.
# Clocks, resets and the test controls sit at the north end of the centre
# channel, where the clock trunk runs down to the root gates.
proc column_span {column} {
    set left [expr {$::margin_side + $column * $::tile_step}]
    list $left [expr {$left + $::tile_width}]
}
proc chain_pins {tiles} {
    set pins {}
    foreach tile $tiles {
        foreach bit {0 1 2 3} {
            lappend pins "scan_in\[[expr {4 * $tile + $bit}]\]" "scan_out\[[expr {4 * $tile + $bit}]\]"
        }
    }
    return $pins
}
set axi {}
foreach name {axi_awaddr axi_awvalid axi_awready axi_wdata axi_wstrb axi_wvalid axi_wready axi_bresp axi_bvalid
              axi_bready axi_araddr axi_arvalid axi_arready axi_rdata axi_rresp axi_rvalid axi_rready} {
    lappend axi {*}[bus_bits $name]
}
set fill_bits [bus_bits fill_data]
set top_chains_pins {}
for {set chain $first_top_chain} {$chain < $first_top_chain + $top_chains} {incr chain} {
    lappend top_chains_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north [list \
    0 [concat [chain_pins {0 4}] $axi] \
    1 [concat [chain_pins {1 5}] [bus_bits fill_addr] fill_valid fill_ready [lrange $fill_bits 0 127]] \
    2 [concat [lrange $fill_bits 128 255] [chain_pins {2 6}]] \
    3 [concat $top_chains_pins [chain_pins {3 7}]]]
dict for {column ports} $north {
    spread_pins $ports north $edge_pin_layer {*}[column_span $column]
}
set channel_left [lindex [column_span 1] 1]
set channel_right [lindex [column_span 2] 0]
spread_pins {rst_core_n rst_fabric_n clk_core clk_fabric scan_en test_mode} north $edge_pin_layer $channel_left $channel_right

# SOUTH EDGE
set south [concat result_valid result_last result_ready [bus_bits result_data]]
spread_pins $south south $edge_pin_layer $margin_side [expr {$die_width - $margin_side}]

set placed [concat $west $east {*}[dict values $north] {rst_core_n rst_fabric_n clk_core clk_fabric scan_en test_mode} $south]
if {[lsort $placed] ne [lsort [signal_ports]]} {
    error "pins placed for [llength $placed] of [llength [signal_ports]] ports"
}
