include = "signoff/lsc.limits.toml"
design = "design.json"

[files]
synth = "build/lsc/results/1_synth.v"
odb = "build/lsc/results/6_final.odb"
gds = "build/lsc/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsc_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through lsc_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan shift"
