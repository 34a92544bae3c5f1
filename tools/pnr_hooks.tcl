# -----------------------------------------------------------------------------
# pnr_hooks.tcl
# Layout steps that use the P&R tool's own options
# -----------------------------------------------------------------------------

# Design repair that also buffers ports under case analysis (scan_en), whose
# nets the plain command leaves with all their loads
proc repair_design_all {args} {
  repair_design -case_ports {*}$args
}

# Timing repair on extracted routed wires, with routing after each round;
# the setup margin is the slack that it aims for (0 by default)
proc repair_on_extracted_routes {hold_margin rules drc_report design_args {setup_margin 0}} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [concat -case_ports $design_args] -route_args [list -output_drc $drc_report]
}
