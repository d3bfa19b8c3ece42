# SPEED GRADE
# The grade named by GRADE gives the core period that bounds the reset pins below (flow/grades.tcl).
source [file join [file dirname [info script]] .. flow grades.tcl]

# CLOCKS
# Both pins carry the tester's shift clock, in phase.
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name cfg_clk -period 5000 -waveform {0 2500} [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

source /opt/signoff/sdc.tcl

# SHIFT CLOCK: CORE PORTS
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready scan_in*}]
set clk_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast scan_out*}]

set_input_delay {*}$clk_outside -max 2000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 2000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# SHIFT CLOCK: SCAN ENABLE
# The tester holds scan_en at 1 through shift, but the port carries no case analysis, because a port held
# constant has no arrival and its tree to the SE pins of the scan flops and clock gates would go untimed.
# Left free, it takes the tester's 2,000 ps like the other ports, and the flops' data inputs are timed at
# the shift clock beside their scan inputs.
set_input_delay {*}$clk_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# SHIFT CLOCK: AXI4-LITE PORTS
set cfg_outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

set_input_delay {*}$cfg_outside -max 2000 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 2000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# RESETS
# The reset pins stay asynchronous in shift mode. Keep the functional bound to the synchronisers' first stage
# and drop the hold check, as there.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync*stage1_q*/D]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n alike, into the configuration domain's synchroniser.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_pins u_cfg_rst_sync*stage1_q*/D]
set_false_path -hold -from [get_ports cfg_rst_n]
