# nrm_lane, functional mode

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

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 45 [all_outputs]

source /opt/signoff/sdc.tcl

# Core interfaces
#
# Every lane port is a register output or feeds a register directly, and the wire across the
# channel is at most about 250 um of M6 (45 fF with the far pin, about 75 ps at SS). We give each
# side 310 ps of the cycle for its register, driver or input buffer, and the wire 290 ps after
# 28 ps of uncertainty: 937.5 - 28 - 310 = 600 ps outside, in either direction. For hold, an
# input is taken to change no earlier than 30 ps after the edge, and each output is held to
# that: with 8 ps of hold uncertainty, an output delay of -22 ps asks 30 ps at the pin, so the two
# sides of every partition boundary agree.
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n wr_* req_* credit_word}]
set core_outputs [get_ports {credit_wr credit_req word_*}]

# The core chains, numbered below the ring chain
set core_inputs [concat $core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]]
set core_outputs [concat $core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]]

set_input_delay {*}$outside -max 600 $core_inputs
set_input_delay {*}$outside -min 30 $core_inputs
set_output_delay {*}$outside -max 600 $core_outputs
set_output_delay {*}$outside -min -22 $core_outputs

# Scan enable
#
# scan_en is held low in functional operation and changes only around shift, whose clocks have a
# 10 ns period and no fixed phase to either functional clock. It is bounded like an asynchronous
# input, at ten core cycles, and has no hold check. The input delay only starts its paths on clk.
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 9375 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Ring hop
#
# A ring hop crosses one channel like a core port, on a 5 ns clock, so each side keeps half. Its
# hold budgets are those of the core ports.
set outside [at_mean_arrival ring_clk]
# lane_id is static and is registered on ring_clk by the ring node, so it is timed with the ring.
set ring_inputs [get_ports {ring_rst_n lane_id* ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]

# The ring chain, numbered last
set ring_inputs [concat $ring_inputs [get_ports {scan_in[9]}]]
set ring_outputs [concat $ring_outputs [get_ports {scan_out[9]}]]

set_input_delay {*}$outside -max 2500 $ring_inputs
set_input_delay {*}$outside -min 30 $ring_inputs
set_output_delay {*}$outside -max 2500 $ring_outputs
set_output_delay {*}$outside -min -22 $ring_outputs

# Crossings between clk and ring_clk
#
# Both directions go into sync_2ff or a handshake-qualified register. The data must settle within
# one core cycle, before the synchronized qualifier can select it, and hold does not apply across
# asynchronous clocks.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
