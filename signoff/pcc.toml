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
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a synchronizer in each domain"

[power]
workload = "test=workload"
