# -----------------------------------------------------------------------------
# floorplan_bad_settings.tcl
# Lane settings the floorplan check must refuse
# -----------------------------------------------------------------------------

# Signals routed up to M7 break the lane's layer target of M6.
set signal_layers {M2 M7}
