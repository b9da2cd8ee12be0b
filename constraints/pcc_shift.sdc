# Vizela-PCC scan shift mode

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# Select scan_clk at both root muxes and hold the divider gates open through
# their test enable, so that every register shifts on scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Route every register's scan input to its data pin.
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Memory read data
# The memories' Liberty limits the read data pins to 6.4e-14 pF, which no
# load meets, while their delay tables run to 0.064 pF. Hold these pins to
# the end of the tables instead.
set_max_capacitance 0.064 [get_pins {*/u_macro/A_DOUT[*]}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Chains
set_input_delay {*}$scan_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester strobes every output on scan_clk, with the same budget as the
# chains, and holds the functional inputs still while it shifts.
set functional_outputs [get_ports {phase_west phase_east res_* dsp_* hrdata[*] hreadyout hresp}]
set_output_delay {*}$scan_clock -max 10.0 $functional_outputs
set_output_delay {*}$scan_clock -min 0.0 $functional_outputs
set functional_inputs [get_ports {fe_* mod_* hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$scan_clock -max 10.0 $functional_inputs
set_input_delay {*}$scan_clock -min 0.0 $functional_inputs

# Asynchronous resets
set resets [get_ports {rst_n hresetn}]

# In shift the resets pass from their pins through the scan_mode muxes, and
# the tester changes them only while scan_clk is stopped. Bound both from
# the pin by one core period, as rst_n is in the functional mode. hresetn's
# AHB input budget and its removal check apply in the functional mode only.
set_max_delay 6.45 -ignore_clock_latency -from $resets
# They have no clock to hold against.
set_false_path -hold -from $resets
