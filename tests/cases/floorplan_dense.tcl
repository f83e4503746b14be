# ----------------------------------------------------------------------------
# floorplan_dense.tcl  Floorplan settings at 65% utilization
# ----------------------------------------------------------------------------

# Bad input for check_floorplan: the outline no longer meets 52%
set target_utilization 0.65
