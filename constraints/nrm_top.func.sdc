# nrm_top, functional mode

# Clocks
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Ingress stream
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 420 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 420 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Egress stream
set_output_delay {*}$outside -max 375 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set_input_delay {*}$outside -max 375 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Scan chains of clk
#
# The chip samples the scan ports only in shift mode, whose constraints give them 5 ns. In
# functional mode they carry no data, and a partition's chain passes straight through the top, so
# they keep only a 100 ps outside budget here to stay timed. Each level's ring chain is its
# highest-numbered one (15, 23 and 33 to 63 in steps of 10) and is timed with the ring ports.
set core_scan_inputs {}
set core_scan_outputs {}
for {set index 0} {$index < 64} {incr index} {
  if {$index ni {15 23 33 43 53 63}} {
    lappend core_scan_inputs [get_ports "scan_in\[$index\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$index\]"]
  }
}
set_input_delay {*}$outside -max 100 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 100 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# Scan enable
#
# scan_en is held low in functional operation and changes only around shift, whose clocks have a
# 10 ns period and no fixed phase to either functional clock. It is bounded like an asynchronous
# input, at ten core cycles, and has no hold check. The input delay only starts its paths on clk.
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 9375 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Control ring
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[15] scan_in[23] scan_in[33] scan_in[43] scan_in[53] scan_in[63]}]
set ring_outputs [get_ports {ring_out_* scan_out[15] scan_out[23] scan_out[33] scan_out[43] scan_out[53] scan_out[63]}]
set_input_delay {*}$outside -max 2500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 2500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Asynchronous resets
#
# Each reset pin goes straight into the first stage of its sync_2ff. The pin has no timing
# relation to either clock, so the wire to the synchronizer is bounded at one core cycle and has
# no hold check. The input delays only start the paths on a clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
#
# Both directions go into sync_2ff or a handshake-qualified register. The data must settle within
# one core cycle, before the synchronized qualifier can select it, and hold does not apply across
# asynchronous clocks.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
