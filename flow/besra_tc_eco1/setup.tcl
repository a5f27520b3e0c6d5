set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../besra_tc/setup.tcl
source $eco_dir/../lib/eco.tcl

# START
# The ECO starts from release 1.3's final top as make rebuilds it, and every
# stage after the first starts from the one before.
set eco_start $::env(FLOW_ECO_START)
set eco_edits $::env(FLOW_ECO_EDITS)
set eco_touched_file $build_dir/touched_nets.txt
file mkdir $build_dir/reports

# PLACEMENT
# New cells are legalized with every start cell locked, no further than this
# from the spot that their nets pull them to.
set eco_max_displacement {40 10}        ;# um in x, rows in y
set eco_place_rounds 30
# Flops on a free-running clock are held at the median of their cones'
# sources too: left to their nets, the result flags went north beside the
# register read, and their cones' paths from the south edge missed setup by
# 423 ps after repair on one layout.
set eco_anchor_free_flops 1
set eco_spread_fanout 16                ;# loads of a released net that no longer pulls
set eco_tree_nets 8                     ;# nets of a released buffer tree that new pins tap
set eco_new_cells_file $build_dir/new_cells.txt

# REPAIR
# Slew and setup of the touched nets are repaired before routing, hold on
# the extracted wires after it; the margins are the released ECO's.
set eco_slew_margin 10                  ;# percent
# Before routing the touched paths are repaired to a wide margin, since
# their long wires come out far slower routed than estimated (-427 ps routed
# on one layout whose estimate met the period).
set eco_place_setup_margin 250          ;# ps

# SCAN
# Added flops join the shortest chains of their clock, one flop a chain, next
# to the pair of chain neighbours that costs the least extra wire.
set eco_scan_master SDFHx1_ASAP7_75t_L

# ROUTING
# The design keeps the released layer ranges. The touched nets take M2 to M7
# as well: kept to M2-M5, so that M6 and M7 would stay as released, the
# incremental global route of one layout left an overflow of 13,669 and the
# first detailed pass 54,946 violations, nearly all where the cones gather the
# result bits along the south edge, whose pins interleave the words.
set eco_net_layers M2-M7
set eco_route_retries 3
