# ----------------------------------------------------------------------------
# check_supplies.tcl  Supply connections and constraints of a placement
# ----------------------------------------------------------------------------

# The global-placement stage writes its database before global_connect, as
# the place stage continues from it in the same session. The connections
# are therefore made here, in a session of their own, and then checked.
source [file join [file dirname [info script]] .. flow load.tcl]

read_stage_db $::env(DATABASE)
global_connect
require_supplies_connected
require_constrained
puts "check-supplies: every supply pin connected, every endpoint constrained"
