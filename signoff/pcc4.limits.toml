# Vizela-PCC paired-carrier canceller at four fingers: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 134000                  # ceiling, twice the planned 67,000 instances at four fingers

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"  # grid on Metal5, TopMetal1 and TopMetal2

[timing]
max_delay_ns = 6.45             # longest bound on an hclk crossing or an asynchronous input

# functional clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.1935]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 12.9
uncertainty_ns = [0.05, 0.387]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 25.8
uncertainty_ns = [0.05, 0.774]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift: every register on scan_clk
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west, front end: the strobe is launched on the core edge after each sample edge,
# so it never changes within 6.7 ns of that edge
[[timing.port]]
name = "fe_strobe"
modes = ["func"]
input_ns = [6.7, 10.3]

[[timing.port]]
name = ["fe_i*", "fe_q*"]
modes = ["func"]
input_ns = [0.0, 10.3]

# west, modulator
[[timing.port]]
name = "mod_*"
modes = ["func"]
input_ns = [0.0, 12.9]

# east, demodulator
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 11.6]

[[timing.port]]
name = "dsp_*"
modes = ["func"]
output_ns = [0.0, 5.8]

# south, AHB-Lite
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 10.0]

# every port: neighbouring block's driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload: core cycles per fully cancelled residual sample
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

# outline at 63% utilization: routed cells and macros of the derivative's
# first layout (2.34 mm2) over a 1.5:1 outline with a 30 um margin, on the
# placement grid
[[goal]]
figure = "die_area_um2"
max = 3975000
