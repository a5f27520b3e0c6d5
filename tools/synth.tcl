set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT is the base flavour and gives every flop and clock gate; SLVT logic is
# allowed where timing needs it. The RVT buffer library only serves the
# constraints' driving cell.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cache $::env(SYNTH_CACHE)
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz
               AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
               INVBUF_RVT_SS_nldm_220122.lib.gz} {
    read_liberty -cache $cache $lib_dir/asap7sc7p5t_$group
}
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty -cache $cache $macro_lib
}

# CELLS
# Flops without a scan twin (DFFHQx4, DFFLQx4, the asynchronous DFFASRHQN) and
# latches stay out, so that the layout can swap every flop for an SDFH or SDFL.
# Scan flops come in by that swap only. The weak xp and x1p cells crowd the pins.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx*DC*}

# REGISTERS
# Registers keep the names and polarity of the RTL so that sign-off's register
# checks and the equivalence proof pair them one to one.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers
set_reset_gates -where_needed

# CLOCK GATES
# Leaf gates are inferred from register enables with the LVT ICGx cells that
# the list above leaves free; synthesis takes the size with the least area per
# register.
set_clock_gating

# DESIGN
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
