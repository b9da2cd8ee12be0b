# Skewed layout case

# Clocks
create_clock -name clk_core -period 6.45 [get_ports clk]
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 [get_pins gate/X]

# Ports
set_input_delay 1.0 -clock clk_core [get_ports d]
set_output_delay 1.0 -clock clk_core [get_ports q]
