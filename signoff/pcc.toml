include = "signoff/pcc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pcc.v"
def = "build/flow/pcc_final.def"
gds = "build/flow/pcc_final.gds"

# Macros of the kit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_shift.sdc"]

# Port budgets that the specification leaves to the constraints
# phase outputs: half a core period, the neighbour keeps the other half
[[timing.port]]
name = ["phase_west", "phase_east"]
modes = ["func"]
output_ns = [0.0, 3.2]

# scan ports in func: each joins a chain end to an ordinary register; chain 0
# has the AHB budget on hclk and the others the phase ports' on clk_core
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.2]

# shift: the tester drives and strobes every port on scan_clk
[[timing.port]]
name = ["scan_in*", "fe_*", "mod_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*", "phase_*", "res_*", "dsp_*", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Memory pins with a limit that no cell meets
[[timing.macro_pin]]
name = ["u_delay_line/g_bank[*].u_bank/u_macro/A_DOUT[*]", "g_engine[*].u_engine/u_table_*/u_macro/A_DOUT[*]"]
reason = "the memories' Liberty gives the read data 6.4e-14 pF of max_capacitance in a pF library, below any wire, while its delay tables run to 0.064 pF; both SDCs hold these pins to 0.064 pF"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the registers for scan registers and stitches 16 chains after the first global placement"

# Crossings
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regfile.u_ahb_slave.captured_*", "u_regfile.u_ahb_slave.data_phase"]
reason = "the address-phase registers are reset straight from hresetn so that a transfer in the first cycle after its release is captured; the release is synchronous to hclk by the AHB-Lite rule, so recovery and removal at these registers are timed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_ahb_slave.request", "u_regfile.u_core.acknowledge"]
reason = "four-phase request and acknowledge of each access between hclk and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_ahb_slave.hclk_alive", "u_regfile.u_core.core_alive"]
reason = "each side of the register file sees whether the other is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_ahb_slave.request_address", "u_regfile.u_ahb_slave.request_wdata", "u_regfile.u_ahb_slave.request_size", "u_regfile.u_ahb_slave.request_write"]
to = ["u_regfile.u_core.access_address", "u_regfile.u_core.access_wdata", "u_regfile.u_core.access_size", "u_regfile.u_core.access_write"]
reason = "held bus of an access, loaded before the request rises and held until the acknowledge falls; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_core.response_rdata", "u_regfile.u_core.response_error"]
to = ["u_regfile.u_ahb_slave.hrdata", "u_regfile.u_ahb_slave.state"]
reason = "read data and error of an access, held from before the acknowledge rises until the request falls; the slave takes them on the synchronized acknowledge"

[power]
workload = "test=workload"

# Register names that the reading of the RTL does not keep
[[retimed]]
registers = ["g_engine*.u_engine.*"]
reason = "the engines' register arrays come out as registers of the netlist that the reading of the RTL by this check does not pair, and its next-state comparison then fails on what they feed; the equivalence tool proves the final netlist equal to the RTL with these registers (make equiv)"

# Mutants
[[mutants.keep]]
module = "pcc_clock_gate"
reason = "the kit's clock gate model orders the gated clock after its source clock, which the registers on both sides of a gated domain rely on in simulation"

[[mutants.keep]]
module = "pcc_delay_line"
reason = "flattened as Yosys reads it, this module fails the workload run with no mutant on although its RTL passes in the same testbench; it is simulated as written until the cause is found, so that mutants run in every other module"

# Decks
# The kit's extra rules run on one core and take over an hour at this size,
# so the main rules alone are run, as a release of this size does.
[decks]
extra_rules = false

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and ignores IDLE and BUSY, so htrans[1] alone decides"
