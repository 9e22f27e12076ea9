# clocks, in ps as every time here
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# In this mode the chains do not shift and the reset synchronizers are in use.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells $macro/$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells $macro/$macro]
}

source /opt/signoff/sdc.tcl

# ingress, clk
set core [at_mean_arrival clk]
set ingress_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core -max 380 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# egress, clk
set_input_delay {*}$core -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set egress_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*]}]
set_output_delay {*}$core -max 470 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# scan, clk
# With scan_en low the scan inputs reach only unselected scan pins and the scan outputs repeat functional
# flip-flops, so their ports get a nominal 100 ps. scan_en itself changes only while the clocks stop.
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 100 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 100 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out

# apb, pclk
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan, pclk
set_input_delay {*}$apb -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# clk and pclk crossings
# Every crossing passes a two-stage synchronizer or is data held stable by the four-phase handshake, so
# each direction is bounded by the core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn are asserted at any time and reach the clear pins of their synchronizers, so
# they are bounded to one core period instead of being timed to a clock.
# Their delays count from the clocks themselves, not from the reference register of the port budgets,
# because the bound ignores clock latency at both ends.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# reset gating of the handshake outputs
# s_axis_tready, m_axis_tvalid and apb_pready pass an AND with their synchronizer output, which the reset
# clears at once. That arc runs from the reset port to the output and gets one period of the output's
# clock, of which the output delay takes the neighbour's budget.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
