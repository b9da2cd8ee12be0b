rtl/pcc_clock_mux.sv
rtl/pcc_clock_gate.sv
rtl/pcc_reset_sync.sv
rtl/pcc_clkgen.sv
rtl/pcc_reset.sv
tests/unit/clkgen/tb_clkgen.sv
