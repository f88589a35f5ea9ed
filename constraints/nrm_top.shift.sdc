# nrm_top, scan shift mode

# Clocks
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Stream ports and core chains, half the shift cycle outside
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set_output_delay {*}$outside -max 5000 [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set index 0} {$index < 64} {incr index} {
  if {$index ni {15 23 33 43 53 63}} {
    lappend core_scan_inputs [get_ports "scan_in\[$index\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$index\]"]
  }
}
set_input_delay {*}$outside -max 5000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 5000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# Control ring
set outside [at_mean_arrival scan_ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[15] scan_in[23] scan_in[33] scan_in[43] scan_in[53] scan_in[63]}]
set ring_outputs [get_ports {ring_out_* scan_out[15] scan_out[23] scan_out[33] scan_out[43] scan_out[53] scan_out[63]}]
set_input_delay {*}$outside -max 5000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 5000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Asynchronous resets
#
# Each reset pin goes straight into the first stage of its sync_2ff. The pin has no timing
# relation to either clock, so the wire to the synchronizer is bounded at one shift cycle and has
# no hold check. The input delays only start the paths on a clock.
set_input_delay 0 -clock scan_clk [get_ports rst_n]
set_input_delay 0 -clock scan_ring_clk [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between the shift clocks
#
# The two shift clocks come from separate outputs of the chip's clock controller with no fixed
# phase. Paths between them end in synchronizers or handshake-qualified registers, as in
# functional mode, so they keep a one-cycle bound and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_ring_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_ring_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_ring_clk] -to [get_clocks scan_clk]
