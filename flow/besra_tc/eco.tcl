source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage_corners 6_route $sdc $corner_macro_libs
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR ON EXTRACTED WIRES
# Fillers make way for the cells that the repair adds, and come back after.
# Only setup and hold are repaired: rounds against the router's own slew
# estimates gave away most of the setup slack and met no further limit.
remove_fillers

# SLOW PASS WIRES
# The band is crowded on M6, and the router may detour a stream pass wire far
# enough that the east pin's buffer sees a slew over the limit, which repair
# may not touch. Sign-off's extraction sees these wires a few ps slower than
# the flow's (322 ps against under 320 ps on one of them), so on the extracted
# wires each input of a pass wire whose slew passes pass_slew_target gets a
# buffer halfway, as split_slow_wires places it. The buffers are legalized,
# the new halves keep the pass layers and the mark, and the nets that changed
# are routed again. Wires over the limit are split first, as before.
set pass_slew_target 290                ;# ps, below the 320 ps limit

proc pass_wire_pins {target} {
    # The design's limit is tightened for one report, then set far above the
    # library's limits, which bind again.
    set_max_transition $target [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
    set_max_transition 1e6 [current_design]
    set block [ord::get_db_block]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\w+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name slew]} continue
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        if {$inst eq "NULL"} continue
        set term [$inst findITerm $pin_name]
        if {$term eq "NULL" || ![$term isInputSignal] || [$term getNet] eq "NULL" || ![[$term getNet] isDoNotTouch]} continue
        lappend pins [list $inst $term $slew]
    }
    return $pins
}

proc split_pass_wires {buffer layers target} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach entry [pass_wire_pins $target] {
        lassign $entry inst term slew
        set net [$term getNet]
        lassign [[net_driver $net] getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        $net setDoNotTouch 0
        set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$term getMTerm] getName]]
        set new [insert_buffer -load_pins $pin -buffer_cell $buffer \
            -location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]] \
            -buffer_name slew_split -net_name slew_split]
        foreach side {A Y} {
            set half [[[$block findInst [get_full_name $new]] findITerm $side] getNet]
            $half setDoNotTouch 1
            set_net_routing -layers $layers [get_nets [$half getName]]
        }
        puts "slew: pass wire to [$inst getName] at $slew ps split halfway"
    }
}

# Other wires: sign-off's extraction has seen a net 0.1 ps over the limit
# (load_slew83402/A, 320.1 ps at SS) and another 19.1 ps over
# (slew_split101292/A) where the flow's own read them under it, so every
# wire whose extracted slew passes wire_slew_target is split too. The
# design's limit is tightened for the split and set far above the library's
# limits after it, which bind again. A half that the router then draws slow
# again (364.5 ps on one layout) is split in the next round, up to
# slew_rounds rounds, each routed and extracted anew, and the wires are read
# once more after the last round.
set wire_slew_target 300                ;# ps, below the 320 ps limit
set slew_rounds 3

proc split_slew_rounds {rounds} {
    global platform_dir wire_slew_target pass_slew_target split_buffer pass_layers eco_route_time_limit
    for {set round 1} {1} {incr round} {
        extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
        set_max_transition $wire_slew_target [current_design]
        with_output_to_variable slow { report_check_types -max_slew -violators -digits 1 }
        set_max_transition 1e6 [current_design]
        set slow_pins [regexp -all {\(VIOLATED\)} $slow]
        set pass_pins [llength [pass_wire_pins $pass_slew_target]]
        puts "slew: round $round, $slow_pins pins over $wire_slew_target ps, $pass_pins pass wire pins over $pass_slew_target ps"
        if {($slow_pins == 0 && $pass_pins == 0) || $round > $rounds} break
        global_route -start_incremental
        set_max_transition $wire_slew_target [current_design]
        split_slow_wires $split_buffer $pass_layers
        set_max_transition 1e6 [current_design]
        split_pass_wires $split_buffer $pass_layers $pass_slew_target
        detailed_placement
        global_route -end_incremental
        detailed_route -droute_time_limit $eco_route_time_limit
    }
}

split_slew_rounds $slew_rounds

# PORT BUDGETS ON EXTRACTED WIRES
# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read at the stage's start,
# before any parasitics, they picked one that gave stream_in_data[173] +15.2
# ps of hold at FF where sign-off read -4.8 ps; read again on the extracted
# wires, the flow reads -4.2 ps, and the repair sees the miss.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $sdc

repair_routed_timing -rounds $eco_rounds -skip_design -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -hold_args $hold_repair_args \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -droute_time_limit $eco_route_time_limit]

# SLOW WIRES AFTER THE REPAIR
# The repair routes its changes again and mends only setup and hold. On one
# layout a bank's write data wire came out of it at 410 ps by the flow's
# extraction, 399 ps at SS by sign-off's, after rounds whose last split was
# never read back. The same rounds run once more on the repaired layout.
split_slew_rounds $slew_rounds
filler_placement $fill_cells
connect_supplies
check_placement -verbose

save_stage 7_eco
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 7_eco
report_clock_trees 7_eco

# The tiles' register clocks as the band inputs were delivered against
report_block_clocks besra_tile $tile_clock_latency_ff FF
