source [file join [file dirname [info script]] setup.tcl]
open_stage 1_floorplan $sdc $macro_libs

# SCAN FLOPS
swap_scan_flops scan_en
connect_test_enable scan_en test_mode
connect_supplies

save_stage 2_scan
