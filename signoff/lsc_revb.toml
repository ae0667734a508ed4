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
  "fanout47795",
  "fanout47796",
  "output10932",
  "output10936",
  "output10937",
  "output10995",
  "place37168",
  "place40714",
  "place40738",
  "place41778",
  "place41779",
  "place41784",
  "place42786",
  "place42787",
  "u_commit/_5135_",
  "u_commit/_5166_",
  "u_compare/_3601_",
  "u_compare/_3662_",
  "u_compare/place40260",
  "u_compare/place40279",
  "u_compare/place41870",
  "u_compare/place42706",
  "u_compare/place42708",
  "u_compare/place42714",
  "u_compare/place42723",
  "u_compare/place42728",
  "u_compare/place42753",
  "u_compare/place42755",
  "u_compare/place42766",
  "u_compare/place42781",
  "u_compare/place42790",
  "u_compare/place42792",
  "u_compare/place42801",
  "u_compare/place43083",
  "u_lane_a/_5132_",
  "u_lane_a/_7320_",
  "u_lane_a/place42804",
  "u_lane_a/place42814",
  "u_lane_a/u_coal_buf/_13422_",
  "u_lane_a/u_coal_buf/_14549_",
  "u_lane_a/u_coal_buf/_14729_",
  "u_lane_a/u_coal_buf/_15061_",
  "u_lane_a/u_coal_buf/_15116_",
  "u_lane_a/u_coal_buf/_15275_",
  "u_lane_a/u_coal_buf/_15362_",
  "u_lane_a/u_coal_buf/_15409_",
  "u_lane_a/u_coal_buf/_15492_",
  "u_lane_a/u_coal_buf/_15545_",
  "u_lane_a/u_coal_buf/_15651_",
  "u_lane_a/u_coal_buf/_15696_",
  "u_lane_a/u_coal_buf/_15703_",
  "u_lane_a/u_coal_buf/_15705_",
  "u_lane_a/u_coal_buf/_15724_",
  "u_lane_a/u_coal_buf/_15728_",
  "u_lane_a/u_coal_buf/_17703_",
  "u_lane_a/u_coal_buf/_17801_",
  "u_lane_a/u_coal_buf/_18025_",
  "u_lane_a/u_coal_buf/_18056_",
  "u_lane_a/u_coal_buf/_18081_",
  "u_lane_a/u_coal_buf/_18461_",
  "u_lane_a/u_coal_buf/_18511_",
  "u_lane_a/u_coal_buf/_18587_",
  "u_lane_a/u_coal_buf/_18897_",
  "u_lane_a/u_coal_buf/_18934_",
  "u_lane_a/u_coal_buf/_19606_",
  "u_lane_a/u_coal_buf/_19634_",
  "u_lane_a/u_coal_buf/_19649_",
  "u_lane_a/u_coal_buf/_20106_",
  "u_lane_a/u_coal_buf/_20142_",
  "u_lane_a/u_coal_buf/_20459_",
  "u_lane_a/u_coal_buf/_20539_",
  "u_lane_a/u_coal_buf/_20544_",
  "u_lane_a/u_coal_buf/_20571_",
  "u_lane_a/u_coal_buf/_20824_",
  "u_lane_a/u_coal_buf/_20899_",
  "u_lane_a/u_coal_buf/_20934_",
  "u_lane_a/u_coal_buf/_20986_",
  "u_lane_a/u_coal_buf/_21497_",
  "u_lane_a/u_coal_buf/_21593_",
  "u_lane_a/u_coal_buf/_22064_",
  "u_lane_a/u_coal_buf/_22500_",
  "u_lane_a/u_coal_buf/_23594_",
  "u_lane_a/u_coal_buf/_23750_",
  "u_lane_a/u_coal_buf/_24009_",
  "u_lane_a/u_coal_buf/place34747",
  "u_lane_a/u_coal_buf/place35746",
  "u_lane_a/u_coal_buf/place36714",
  "u_lane_a/u_coal_buf/place36739",
  "u_lane_a/u_coal_buf/place37087",
  "u_lane_a/u_coal_buf/place42226",
  "u_lane_a/u_coal_buf/place42246",
  "u_lane_a/u_coal_buf/place42271",
  "u_lane_a/u_coal_buf/place42274",
  "u_lane_a/u_coal_buf/place42279",
  "u_lane_a/u_coal_buf/place42280",
  "u_lane_a/u_coal_buf/place42294",
  "u_lane_a/u_coal_buf/place42317",
  "u_lane_a/u_coal_buf/place42321",
  "u_lane_a/u_coal_buf/place42409",
  "u_lane_a/u_coal_buf/place42428",
  "u_lane_a/u_log_lo/place38176",
  "u_lane_b/_4878_",
  "u_lane_b/_6522_",
  "u_lane_b/_8068_",
  "u_lane_b/place38012",
  "u_lane_b/place39277",
  "u_lane_b/place40718",
  "u_lane_b/place40777",
  "u_lane_b/place41608",
  "u_lane_b/place41805",
  "u_lane_b/u_coal_buf/_14616_",
  "u_lane_b/u_coal_buf/_14943_",
  "u_lane_b/u_coal_buf/_15052_",
  "u_lane_b/u_coal_buf/_15296_",
  "u_lane_b/u_coal_buf/_15334_",
  "u_lane_b/u_coal_buf/_15424_",
  "u_lane_b/u_coal_buf/_15628_",
  "u_lane_b/u_coal_buf/_16710_",
  "u_lane_b/u_coal_buf/_17591_",
  "u_lane_b/u_coal_buf/_18031_",
  "u_lane_b/u_coal_buf/_18085_",
  "u_lane_b/u_coal_buf/_18227_",
  "u_lane_b/u_coal_buf/_18839_",
  "u_lane_b/u_coal_buf/_19604_",
  "u_lane_b/u_coal_buf/_20445_",
  "u_lane_b/u_coal_buf/_20719_",
  "u_lane_b/u_coal_buf/_20791_",
  "u_lane_b/u_coal_buf/_21282_",
  "u_lane_b/u_coal_buf/_22560_",
  "u_lane_b/u_coal_buf/_23551_",
  "u_lane_b/u_coal_buf/_23697_",
  "u_lane_b/u_coal_buf/_23706_",
  "u_lane_b/u_coal_buf/_23752_",
  "u_lane_b/u_coal_buf/_26178_",
  "u_lane_b/u_coal_buf/place36507",
  "u_lane_b/u_coal_buf/place36546",
  "u_lane_b/u_coal_buf/place36553",
  "u_lane_b/u_coal_buf/place36585",
  "u_lane_b/u_coal_buf/place38590",
  "u_lane_b/u_coal_buf/place38651",
  "u_lane_b/u_coal_buf/place38655",
  "u_lane_b/u_coal_buf/place38779",
  "u_lane_b/u_coal_buf/place41094",
  "u_lane_b/u_coal_buf/place41108",
  "u_lane_b/u_coal_buf/place41112",
  "u_lane_b/u_coal_buf/place41114",
  "u_lane_b/u_coal_buf/place41122",
  "u_lane_b/u_log_lo/place37875",
  "u_lane_b/u_log_lo/place37881",
  "u_regs/_1626_",
  "u_regs/_1810_",
  "u_regs/_2022_",
  "u_tcm/place34546",
  "u_tcm/place40680",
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
