# ----------------------------------------------------------------------------
# coronet_ce.sdc  Clocks, port budgets and exceptions by mode
# ----------------------------------------------------------------------------
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Sign-off reads this file once for func and once for shift. The flow reads it
# as mode flow: func clocks with scan_en left free, so that shift paths get
# hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "coronet_ce.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

# clk_core
set core_period [dict get {flow 1111 func 1111 shift 10000} $mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cp
set cp_period [dict get {flow 2500 func 2500 shift 10000} $mode]
create_clock -name clk_cp -period $cp_period [get_ports clk_cp]

# Both clocks
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is a typical view only, so its arcs get twice the margin.
# The margin of its setup and hold checks raises both, so the early factor of
# the checks is above one, since the early check is the hold check.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ============================================================================
# Mode
# ============================================================================

# scan_en selects the functional or the shift path of every scan flop and
# opens every clock gate in shift
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# clk_core interfaces
# ============================================================================

set core_outside [at_mean_arrival clk_core]

# Transport request
set_input_delay  {*}$core_outside -max 445 [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_outside -max 445 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0   [get_ports req_ready]

# Open descriptor
set_input_delay  {*}$core_outside -max 445 [get_ports desc_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports desc_ready]
set_output_delay {*}$core_outside -max 445 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {desc_valid desc_data[*]}]

# Port health
set_input_delay  {*}$core_outside -max 610 [get_ports {health_vec[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {health_vec[*]}]

# ============================================================================
# clk_cp interfaces
# ============================================================================

set cp_outside [at_mean_arrival clk_cp]

# Control-plane in
set_input_delay  {*}$cp_outside -max 1200 [get_ports {cpin_valid cpin_data[*]}]
set_input_delay  {*}$cp_outside -min 0    [get_ports {cpin_valid cpin_data[*]}]
set_output_delay {*}$cp_outside -max 1200 [get_ports cpin_ready]
set_output_delay {*}$cp_outside -min 0    [get_ports cpin_ready]

# Control-plane out
set_input_delay  {*}$cp_outside -max 1200 [get_ports cpout_ready]
set_input_delay  {*}$cp_outside -min 0    [get_ports cpout_ready]
set_output_delay {*}$cp_outside -max 1200 [get_ports {cpout_valid cpout_data[*]}]
set_output_delay {*}$cp_outside -min 0    [get_ports {cpout_valid cpout_data[*]}]

# ============================================================================
# Scan
# ============================================================================

# Chains 0 to 14 shift on clk_core and chain 15 on clk_cp. Outside shift the
# scan ports carry nothing and get a nominal budget so that they stay timed.
set scan_budget [dict get {flow 200 func 200 shift 2000} $mode]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0            $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out

set_input_delay  {*}$cp_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$cp_outside -min 0            [get_ports {scan_in[15]}]
set_output_delay {*}$cp_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$cp_outside -min 0            [get_ports {scan_out[15]}]

# The enable is free only in the flow, where it reaches both domains. It
# changes only between shift cycles, so its paths are bounded by the shift
# period and need no hold check.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0            [get_ports scan_en]
    set_input_delay {*}$cp_outside   -max $scan_budget [get_ports scan_en] -add_delay
    set_input_delay {*}$cp_outside   -min 0            [get_ports scan_en] -add_delay
    set_max_delay 10000 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# ============================================================================
# Resets
# ============================================================================

# Each reset input is asynchronous and enters only the first stage of its own
# two-stage synchronizer. The zero input delay only marks the port as timed.
# The wire to the first stage is bounded to one period of its clock, and hold
# is not checked because the synchronizer absorbs any arrival.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The control-plane reset is bounded the same way, to one clk_cp period
set_input_delay 0 -clock clk_cp [get_ports rst_cp_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_cp_n]
set_false_path -hold -from [get_ports rst_cp_n]

# ============================================================================
# Crossings between clk_core and clk_cp
# ============================================================================

# Only the two crossing FIFOs and the reset-status synchronizers cross. Gray
# pointers and status bits enter two-flop synchronizers, and a FIFO word is
# read only once its synchronized pointer shows it written, so each path is
# bounded to one clk_core period and needs no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cp]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_cp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cp]
set_false_path -hold -from [get_clocks clk_cp] -to [get_clocks clk_core]
