include = ["signoff/lsc.limits.toml", "signoff/lsc.power.toml"]
design = "design.json"
# The tools' time-outs are tripled: on the slower machines of this kind the
# flow and the kit's decks ran about three times as long as on the others
# (base DRC 2,399 s in run r26).
patience = 3

[files]
synth = "build/lsc/synth.v"
odb = "build/lsc/final.odb"
gds = "build/lsc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clocks_func.sdc", "constraints/mode_func.sdc", "constraints/lsc.sdc", "constraints/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/mode_shift.sdc", "constraints/lsc.sdc", "constraints/scan.sdc"]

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

# Register port, four-phase handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.access_req", "u_regs.access_ack"]
reason = "request into clk and acknowledge into reg_clk, each through a two-flop lsc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_we"]
reason = "held by lsc_reg_port from the request until the acknowledge is seen, and sampled in clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
to = ["u_reg_port.rp_rdata"]
reason = "loaded before the acknowledge rises and held until the request falls, and sampled in reg_clk only behind the synchronized acknowledge"

# PORTS IN SHIFT MODE AND DFT PORTS
# Shift mode keeps the functional budgets on the functional ports.
[[timing.port]]
name = ["a_rollback", "b_rollback", "sm_*"]
modes = ["shift"]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["a_*", "b_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 10

# The tester drives the scan ports beside the cores' budgets.
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["clk", "reg_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_n", "reg_rst_n"]
driver = "sg13g2_buf_2"
