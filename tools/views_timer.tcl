# Timer settings of the macro views (Liberty), sourced by flow/*/views.tcl
# through FLOW_VIEW_TIMER before write_timing_model.
#
# laypnr's timer by default takes the inputs of one gate that carry one signal
# as switching together (set_joint_inputs 1), and adds their joint delay: on
# the top's axi_araddr[8] to [11] decode, 12.2 ps at an AO32x1 (B1 rising) and
# 6.0 ps at the AO332x1 after it (report_dcalc, "Inputs that switch together").
# The sign-off timer and the chip's timer time each input on its own, so a
# view written with the default carried setup arcs 12.4 to 14.8 ps above the
# routed layout's own figures. The views time inputs one by one, as sign-off
# does.
set_joint_inputs 0
