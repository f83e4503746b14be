# ----------------------------------------------------------------------------
# pdn_double_straps.tcl  Grid with doubled M6 and M7 straps
# ----------------------------------------------------------------------------

# Bad input for check_track_share: twice the strap widths of flow/settings.tcl
set strap_m6_width 0.576
set strap_m7_width 1.088
