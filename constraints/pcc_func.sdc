# Vizela-PCC functional mode

# Clocks
create_clock -name clk_core -period 6.45 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]

# Divided clocks at the divider gates
# The gate passes one high phase of clk_core in every second cycle, so
# edges 1, 2 and 5 of the master give a 3.225 ns pulse every 12.9 ns.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clkgen/u_div2_gate/u_cell/GCLK]
# The same in every fourth cycle, edges 1, 2 and 9, a pulse every 25.8 ns.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins u_clkgen/u_div4_gate/u_cell/GCLK]

# Uncertainty
set_clock_uncertainty -setup 0.1935 [get_clocks clk_core]
set_clock_uncertainty -setup 0.387 [get_clocks clk_div2]
set_clock_uncertainty -setup 0.774 [get_clocks clk_div4]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Select the pin clocks at the root muxes and keep the divider gates on
# their enables, as in normal operation.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(PCC_SCAN_FREE)]} {
    # Hold the scan enable low for sign-off. The flow sets PCC_SCAN_FREE so
    # that the shift paths through the scan inputs are timed and repaired.
    set_case_analysis 0 [get_ports scan_en]
}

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
set core_clock [at_mean_arrival clk_core]
set div2_clock [at_mean_arrival clk_div2]
set div4_clock [at_mean_arrival clk_div4]
set ahb_clock [at_mean_arrival hclk]

# West, front end
set fe_data [get_ports {fe_i[*] fe_q[*]}]
set_input_delay {*}$div4_clock -max 10.3 $fe_data
set_input_delay {*}$div4_clock -min 0.0 $fe_data

# Strobe window
set_input_delay {*}$div4_clock -max 10.3 [get_ports fe_strobe]
set_input_delay {*}$div4_clock -min 6.7 [get_ports fe_strobe]

# The front end launches the strobe on the core edge after its sample edge,
# so it changes only between 6.7 and 10.3 ns after the sample edge, and the
# detector register takes it at the second core edge. Move the setup check
# to that edge and leave the hold check at the first, where the window opens.
set_multicycle_path -setup 2 -from [get_ports fe_strobe] -to [get_cells u_clkgen/strobe_sample*]

# West, modulator
set modulator [get_ports {mod_i mod_q mod_valid}]
set_input_delay {*}$div4_clock -max 12.9 $modulator
set_input_delay {*}$div4_clock -min 0.0 $modulator

# Boundary hold against clk_core
# The neighbours launch on clk_core, while the divided clocks reach their
# registers one divider gate later. Check hold of every divided-clock input
# once more from clk_core's mean arrival, so that the gate delay is never
# counted in the neighbour's favour.
set_input_delay {*}$core_clock -min 0.0 -add_delay [get_ports {fe_i[*] fe_q[*] mod_i mod_q mod_valid}]
set_input_delay {*}$core_clock -min 6.7 -add_delay [get_ports fe_strobe]

# Phase outputs
# Both are registered on clk_core and read by a clk_core register next
# door. Give them half a core period (3.2 ns) so that the neighbour keeps
# the other half for its own wire and setup.
set phase [get_ports {phase_west phase_east}]
set_output_delay {*}$core_clock -max 3.2 $phase
set_output_delay {*}$core_clock -min 0.0 $phase

# East, demodulator
set residual [get_ports {res_i[*] res_q[*] res_valid}]
set_output_delay {*}$div4_clock -max 11.6 $residual
set_output_delay {*}$div4_clock -min 0.0 $residual

set despread [get_ports {dsp_i[*] dsp_q[*] dsp_finger[*] dsp_tap[*] dsp_valid}]
set_output_delay {*}$div2_clock -max 5.8 $despread
set_output_delay {*}$div2_clock -min 0.0 $despread

# South, AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb_clock -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$ahb_clock -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# Scan ports
# Here each scan port joins one chain's end or start to an ordinary
# register. Chain 0 is the hclk chain and the others belong to the core
# clocks, so they get the budgets of the AHB and the phase ports.
set_input_delay {*}$ahb_clock -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$ahb_clock -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set bit 1} {$bit < 16} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_clock -max 3.2 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 3.2 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]

# AHB crossing
set hclk_side [all_registers -clock hclk]
set core_side [all_registers -clock {clk_core clk_div2 clk_div4}]

# Each access is a four-phase handshake, and address, data and direction
# stay stable until the acknowledge returns. Bound the delay from the hclk
# registers to the core registers to one core period.
set_max_delay 6.45 -ignore_clock_latency -from $hclk_side -to $core_side
# Check no hold there, for the same reason.
set_false_path -hold -from $hclk_side -to $core_side
# Bound the acknowledge and read data back to hclk the same way.
set_max_delay 6.45 -ignore_clock_latency -from $core_side -to $hclk_side
# They are held stable until the request is withdrawn, so no hold check.
set_false_path -hold -from $core_side -to $hclk_side

# Core reset
# rst_n is asserted at any time and released through its own synchronizers.
# Bound its paths like the crossing. It has no clock to hold against.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AHB reset
# AHB-Lite releases hresetn on an hclk edge, and the address-phase registers
# are cleared straight from it, so it gets the AHB input budget and its
# recovery and removal are timed. The synchronizer's first stage may go
# metastable at the release by design, so it alone has no removal check.
set_input_delay {*}$ahb_clock -max 10.0 [get_ports hresetn]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn] -to [get_pins u_reset/u_hclk_sync/stage1*/RESET_B]
