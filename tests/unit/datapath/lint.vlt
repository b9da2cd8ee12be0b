`verilator_config

// Kit memory models are compiled as they are shipped.
lint_off -file "*/sg13g2_sram/verilog/*"

// The delay line uses only the symbol part of the sample index.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pcc_delay_line.sv" -match "*sample_index*"

// The despreader bank uses only the position part of the residual index.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pcc_despreader_bank.sv" -match "*residual_index*"
