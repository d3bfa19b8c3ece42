control_tb.sv
../../rtl/sync_cell.v
../../rtl/intake.v
../../rtl/history_buffer.v
../../rtl/result_out.v
../../rtl/cfg_regs.v
../../rtl/sram_256x32.v
../../tb/models/fakeram7_256x32.v
