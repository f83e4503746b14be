# ----------------------------------------------------------------------------
# pad_route.tcl  Router's first two passes on a pad variant
# ----------------------------------------------------------------------------

# openroad -exit -threads 3 pad_route.tcl with PAD_DB and PAD_DRC set
read_db $::env(PAD_DB)
set_routing_layers -signal M1-M7
detailed_route -no_pin_access -output_drc $::env(PAD_DRC) -droute_end_iter 1 -verbose 1
