source [file join [file dirname [info script]] setup.tcl]
source $level_dir/../lib/scan_order.tcl
source $level_dir/../lib/scan_ports.tcl
open_stage 2_scan $sdc $macro_libs
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
# Port buffers in the base flavour; SLVT stays for paths that need it.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
# The placer's own repair passes are left out: on the top they strung the pass
# bus through the far corners of the band, and repair follows placement here.
global_placement -timing_driven -density 0.7 -keep_resize_below_overflow 0

# SPARE CELLS
# Placed in free sites once the cells are legal, before the chains are
# stitched, so that the spare flops join them.
detailed_placement
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
place_spares [list core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $units} }]] \
    $spare_reach $spare_gates $spare_flops $spare_tie scan_en

# SCAN CHAINS
# Stitched by location once the flops have places; both ends of each chain lie
# near the pin edge. The flops of one clock gate stay together on a chain,
# which halved the hold buffers of the shift paths after the clock tree.
set chains [order_chains_by_gate [scan_flops] $chain_count 1]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $chains $chain]
    restore_port_buffer "scan_out\[$chain\]"
}

# REPAIR AND LEGALIZE
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
connect_supplies

save_stage 3_place
estimate_parasitics -placement
report_stage 3_place
