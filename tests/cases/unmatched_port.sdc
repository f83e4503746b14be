# ----------------------------------------------------------------------------
# unmatched_port.sdc  Constraints naming a port that does not exist
# ----------------------------------------------------------------------------

# Bad input for the stages' constraint check
source [file join [file dirname [info script]] .. .. constraints coronet_ce.sdc]
set_output_delay {*}$core_outside -max 445 [get_ports desc_spare]
