# nrm_search, scan shift mode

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

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 45 [all_outputs]

source /opt/signoff/sdc.tcl

# Core interfaces, half the shift cycle on each side, with the functional mode's hold budgets
set outside [at_mean_arrival scan_clk]
set core_inputs [get_ports {rst_n load_* credit_req* credit_ofs}]
set core_outputs [get_ports {credit_load req_* ofs_*}]

# The core chains, numbered below the ring chain
set core_inputs [concat $core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set core_outputs [concat $core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]

set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 30 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min -22 $core_outputs

# Ring hop
set outside [at_mean_arrival scan_ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]

# The ring chain, numbered last
set ring_inputs [concat $ring_inputs [get_ports {scan_in[7]}]]
set ring_outputs [concat $ring_outputs [get_ports {scan_out[7]}]]

set_input_delay {*}$outside -max 5000 $ring_inputs
set_input_delay {*}$outside -min 30 $ring_inputs
set_output_delay {*}$outside -max 5000 $ring_outputs
set_output_delay {*}$outside -min -22 $ring_outputs

# Crossings between the shift clocks
#
# The two shift clocks come from separate outputs of the chip's clock controller with no fixed
# phase. Paths between them end in synchronizers or handshake-qualified registers, as in
# functional mode, so they keep a one-cycle bound and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_ring_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_ring_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_ring_clk] -to [get_clocks scan_clk]
