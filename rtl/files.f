rtl/pcc_clock_gate.sv
rtl/pcc_clock_mux.sv
rtl/pcc_sync.sv
rtl/pcc_reset_sync.sv
rtl/pcc_sram_64x64.sv
rtl/pcc_sram_512x64.sv
rtl/pcc_clkgen.sv
rtl/pcc_reset.sv
rtl/pcc_ahb_slave.sv
rtl/pcc_regfile_core.sv
rtl/pcc_regfile.sv
rtl/pcc_sample_port.sv
rtl/pcc_delay_line.sv
rtl/pcc_nco_table.sv
rtl/pcc_finger_engine.sv
rtl/pcc_replica_sum.sv
rtl/pcc_subtractor.sv
rtl/pcc_despreader_unit.sv
rtl/pcc_despreader_bank.sv
rtl/pcc.sv
