rtl/pcc_clock_mux.sv
rtl/pcc_reset_sync.sv
rtl/pcc_reset.sv
tests/unit/reset/tb_reset.sv
