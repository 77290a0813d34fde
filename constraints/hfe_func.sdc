# ------------------------------------------------------------------
# hfe_func.sdc   functional mode constraints (ps, fF)
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

set clk_period  909
set ring_period 8000

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Drivers, loads and derates
# ==================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4.0 [get_ports s_axis_tready]
set_load 8.0 [get_ports {m_rec_valid* m_rec_flow* m_rec_field* m_rec_chunk* m_rec_mask*}]
set_load 4.0 [get_ports {ring_out_data* ring_out_frame}]
set_load 4.0 [get_ports scan_out*]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the
# derate of the standard cells at every corner.
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

# ==================================================================
# Mode
# ==================================================================

# Functional mode: the clock gates and scan flops take their functional
# inputs.
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Ports
# ==================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Stream from the flow classifier
set stream_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tuser*}]
set_input_delay  {*}$core_clock -max 360 $stream_in
set_input_delay  {*}$core_clock -min 0   $stream_in
set_output_delay {*}$core_clock -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0   [get_ports s_axis_tready]

# Records to the descriptor builder
set record_out [get_ports {m_rec_valid* m_rec_flow* m_rec_field* m_rec_chunk* m_rec_mask*}]
set_input_delay  {*}$core_clock -max 410 [get_ports m_rec_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports m_rec_ready]
set_output_delay {*}$core_clock -max 410 $record_out
set_output_delay {*}$core_clock -min 0   $record_out

# Register ring
set ring_in  [get_ports {ring_in_data* ring_in_frame}]
set ring_out [get_ports {ring_out_data* ring_out_frame}]
set_input_delay  {*}$ring_clock -max 4000 $ring_in
set_input_delay  {*}$ring_clock -min 0    $ring_in
set_output_delay {*}$ring_clock -max 4000 $ring_out
set_output_delay {*}$ring_clock -min 0    $ring_out

# Scan ports, 40% of the period of the clock of their chain.  Chain 7
# starts on ring_clk registers and ends on clk registers.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_ring_in [get_ports {scan_in[7]}]
set_input_delay  {*}$core_clock -max [expr {0.40 * $clk_period}]  $scan_core_in
set_input_delay  {*}$core_clock -min 0                            $scan_core_in
set_input_delay  {*}$ring_clock -max [expr {0.40 * $ring_period}] $scan_ring_in
set_input_delay  {*}$ring_clock -min 0                            $scan_ring_in
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}]  [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0                            [get_ports scan_out*]

# The scan enable reaches the flops and clock gates of both domains.
set_input_delay  {*}$core_clock -max [expr {0.40 * $clk_period}]  [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0                            [get_ports scan_en]
set_input_delay  {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports scan_en] -add_delay
set_input_delay  {*}$ring_clock -min 0                            [get_ports scan_en] -add_delay

# ==================================================================
# Ring crossing
# ==================================================================

# clk and ring_clk are asynchronous, and the ring command handshake is
# their only path.  Each crossing path keeps a bound of one core period,
# without clock latency, in place of a setup check, and has no hold check.
set crossing_bound 909

# Request toggle into its first synchronizer stage in clk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_pins u_ring_cdc.u_req_sync.first_stage*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_ring_cdc.u_req_sync.first_stage*/D]

# Acknowledge toggle into its first synchronizer stage in ring_clk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_pins u_ring_cdc.u_ack_sync.first_stage*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_ring_cdc.u_ack_sync.first_stage*/D]

# Command holding register (cmd_op, cmd_index, cmd_data) into the core.
# It is unchanged from the request toggle until the acknowledge returns,
# and the core reads it only after the request has passed its two
# synchronizer stages.
set command_hold [get_cells {cmd_op* cmd_index* cmd_data*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $command_hold -to [get_clocks clk]
set_false_path -hold -from $command_hold -to [get_clocks clk]

# Template read data (rd_data) into the ring node.  The core holds it
# from the acknowledge toggle until the next request, and the node reads
# it only after the acknowledge has passed its two synchronizer stages.
set read_hold [get_cells rd_data*]
set_max_delay -ignore_clock_latency $crossing_bound -from $read_hold -to [get_clocks ring_clk]
set_false_path -hold -from $read_hold -to [get_clocks ring_clk]

# Chain 7's lockup latch (ring_clk) into the first clk flop of the
# chain. The path runs only through the scan input, which scan_en = 0
# deselects in this mode, so it takes the crossing bound like the other
# paths between the clocks. The latch exists once the chains are
# stitched.
set lockup [get_cells -quiet scan_lockup_7]
if {[llength $lockup] > 0} {
    set_max_delay -ignore_clock_latency $crossing_bound -from $lockup -to [get_clocks clk]
    set_false_path -hold -from $lockup -to [get_clocks clk]
}

# ==================================================================
# Reset pins
# ==================================================================

# rst_n and ring_rst_n are asynchronous and reach only the first stages
# of the reset synchronizers, in both domains.  The input delays only
# give the pins a clock.  Each pin keeps the crossing bound in place of a
# setup check, and has no hold check.
set reset_pins [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_clock 0 $reset_pins
set_input_delay {*}$ring_clock 0 $reset_pins -add_delay
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_pins
set_false_path -hold -from $reset_pins
