rtl/pcc_clock_mux.sv
rtl/pcc_sync.sv
rtl/pcc_reset_sync.sv
rtl/pcc_reset.sv
rtl/pcc_ahb_slave.sv
rtl/pcc_regfile_core.sv
rtl/pcc_regfile.sv
tests/unit/regfile/tb_regfile.sv
