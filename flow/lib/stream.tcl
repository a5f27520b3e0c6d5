# Cells that drive the crossing from the stream pass registers to the buffers
# at the east pins: for each of stream_out_data and stream_out_valid, the
# inverter or buffer that feeds the port's own buffer.
proc stream_pass_drivers {} {
    set drivers {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {![regexp {^stream_out_(data\[[0-9]+\]|valid)$} [$port getName]]} continue
        set port_buffer [net_driver [$port getNet]]
        if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
            error "[$port getName] has no port buffer"
        }
        set driver [net_driver [[$port_buffer findITerm A] getNet]]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            error "[$port getName] has no inverter or buffer behind its port buffer"
        }
        lappend drivers $driver
    }
    return $drivers
}

proc stream_pass_register {driver} {
    set register [net_driver [[$driver findITerm A] getNet]]
    if {$register eq "" || ![string match SDF* [[$register getMaster] getName]]} {
        error "[$driver getName] is not driven by a register"
    }
    return $register
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}
