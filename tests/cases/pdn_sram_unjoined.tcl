# ----------------------------------------------------------------------------
# pdn_sram_unjoined.tcl  Grid that never reaches the SRAM supply rails
# ----------------------------------------------------------------------------

# Bad input for the supply check: M5 to M6 vias land on no SRAM pin
set sram_connect_layers {M5 M6}
