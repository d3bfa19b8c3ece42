# SPEED GRADE
# The grade named by GRADE sets the periods (flow/grades.tcl); cfg_clk is synchronous with clk at half its rate.
source [file join [file dirname [info script]] .. flow grades.tcl]

# CLOCKS
create_clock -name clk -period $::clk_period -waveform [list 0 [expr {$::clk_period / 2.0}]] [get_ports clk]
create_clock -name cfg_clk -period $::cfg_clk_period -waveform [list 0 $::clk_period] [get_ports cfg_clk]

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
