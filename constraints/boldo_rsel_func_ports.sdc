source /opt/signoff/sdc.tcl

# CORE CLOCK: INTAKE
set clk_outside [at_mean_arrival clk]

set_input_delay {*}$clk_outside -max 470 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_outside -min 0 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$clk_outside -max 470 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# CORE CLOCK: RESULT
set_input_delay {*}$clk_outside -max 380 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 380 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_outside -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# CORE CLOCK: SCAN
set_input_delay {*}$clk_outside -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_outside -max 470 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# CONFIGURATION CLOCK: AXI4-LITE
set cfg_outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

set_input_delay {*}$cfg_outside -max 850 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 850 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# RESETS
# rst_n is asynchronous at the pin and feeds only the first stage of its synchroniser. Bound that wire to one
# core period so the synchroniser gets nearly a whole cycle to settle, and drop its hold check, which an
# asynchronous input does not have.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync*stage1_q*/D]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n alike, into the configuration domain's synchroniser.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_pins u_cfg_rst_sync*stage1_q*/D]
set_false_path -hold -from [get_ports cfg_rst_n]
