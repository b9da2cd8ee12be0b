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
