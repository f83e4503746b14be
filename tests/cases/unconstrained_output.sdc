# ----------------------------------------------------------------------------
# unconstrained_output.sdc  Constraints leaving req_ready untimed
# ----------------------------------------------------------------------------

# Bad input for the stages' check of unconstrained endpoints
source [file join [file dirname [info script]] .. .. constraints coronet_ce.sdc]
unset_output_delay -clock clk_core [get_ports req_ready]
