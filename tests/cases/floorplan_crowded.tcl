# ----------------------------------------------------------------------------
# floorplan_crowded.tcl  Outline too narrow for the data macros
# ----------------------------------------------------------------------------

# Bad input for the floorplan's macro check: at 2:1 and 85% the core is
# narrower than the four ways side by side
set target_utilization 0.85
set aspect_ratio       2.0
