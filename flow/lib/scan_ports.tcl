# PORT BUFFERS OF THE CHAINS
# buffer_ports gives each scan output, still tied low then, a buffer. Stitching
# joins the port to the last flop of its chain and leaves that buffer behind,
# driving a net that keeps the port's name, which a written netlist joins to
# the port again. The buffer is put back between the flop and the port, and
# the tie before it goes.
proc restore_port_buffer {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set chain_net [$port getNet]
    set left [$block findNet $port_name]
    if {$left eq "NULL" || $left eq $chain_net} {
        error "$port_name has no buffer left behind by the chain"
    }
    set buffer ""
    foreach term [$left getITerms] {
        if {[$term isOutputSignal]} {
            set buffer [$term getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "$port_name: the net left behind is not driven by a buffer"
    }
    set input [$buffer findITerm A]
    set tie [tie_low_driver [$input getNet]]
    $input disconnect
    $input connect $chain_net
    $port disconnect
    $port connect $left
    if {$tie ne ""} {
        remove_unloaded_tie $tie
    }
    puts "scan: $port_name keeps its port buffer [$buffer getName]"
}
