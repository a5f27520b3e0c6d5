# Options of the router's own hold repair, sourced by flow/besra_tc/setup.tcl
# through FLOW_HOLD_REPAIR; the top's clock-tree, routing and ECO stages pass
# them to repair_timing -hold and to the ECO's hold repair.
#
# laypnr's repair_timing -hold, when it finds no end under the hold margin,
# pads the ends that meet hold narrowly against coupling and variation
# (RSZ-9495). Once the flow's repair by cost (flow/lib/hold.tcl) has left no
# end under the margin, that took 1,710 cells on the global routes of one
# layout, which no limit of the specification asks for. -hold_missed_only
# keeps it to the ends that miss.
set hold_repair_args {-hold_missed_only}
