include = ["signoff/lsc.limits.toml", "signoff/lsc.power.toml"]
name = "lsc_revb"
design = "design.json"

[files]
synth = "build/lsc/synth.v"
odb = "build/lsc/base_revb/final.odb"
gds = "build/lsc/base_revb/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clocks_func.sdc", "constraints/mode_func.sdc", "constraints/lsc.sdc", "constraints/scan.sdc", "constraints/revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/mode_shift.sdc", "constraints/lsc.sdc", "constraints/scan.sdc", "constraints/revb.sdc"]

# REVISION B TARGETS
# Hold uncertainty rises to 60 ps in every mode. The transition limit of 0.8 ns
# on core nets is set in constraints/revb.sdc alone, because the locked limits
# already give timing.max_slew_ns, which an including file cannot tighten. The
# electrical check applies the SDC's 0.8 ns. The sdc check binds the first
# clock entry that matches, which is the locked one, so it holds the SDC to the
# base revision's 40 ps: make revb-sdc checks revision B's own figures.
[[timing.clock]]
name = "clk"
modes = ["func"]
uncertainty_ns = [0.06, 0.225]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
uncertainty_ns = [0.06, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.06, 0.225]

# FROZEN
# The ECO starts from the base revision's final layout. TopMetal1 and its vias
# carry only the power grid.
[frozen]
start = "build/lsc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision B resizes cells and adds buffers on the routed base layout, and nothing else; the cells under except are those that it resized and that legalisation then moved by a few sites"
# EXCEPT (written by scripts/eco_counts.py --write-except from the ECO's layout)
except = [
]
# END EXCEPT

# FAULTS
# Each copy keeps one base target in revision B's constraints.
[[fault]]
name = "revb_hold_uncertainty_40ps"
build = "sed -i 's/-hold 0.06/-hold 0.04/' constraints/revb.sdc"
fails = "sdc"

[[fault]]
name = "revb_max_transition_1p2ns"
build = "sed -i 's/^set_max_transition 0.8 /set_max_transition 1.2 /' constraints/revb.sdc"
fails = "sdc"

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
