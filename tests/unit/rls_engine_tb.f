rls_engine_tb.sv
../../rtl/rls_engine.v
../../rtl/rls_round.v
../../rtl/rls_seed.v
../../rtl/state_store.v
../../rtl/sram_256x64.v
../../rtl/clock_gate.v
../../tb/models/fakeram_256x64.v
../../tb/models/ICGx1_ASAP7_75t_R.v
