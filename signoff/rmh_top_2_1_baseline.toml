include = ["signoff/rmh_top_2_1.limits.toml"]
name = "rmh_top_2_1_baseline"
design = "designs/rmh_top_2_0.json"

# Baseline of release 2.1: release 2.0's signed-off layout, timed at the 2.1
# core period with 2.0's budgets (2.0's constraints, period changed only).
[files]
synth = "build/rmh_top_2_0/synth.v"
def = "build/rmh_top_2_0/final.def"
gds = "build/rmh_top_2_0/final.gds"

# CORNERS
# The kit update's raised extraction rules, as in releases 1.1 and 1.2
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 5335000

# MODES
[[mode]]
name = "func"
sdc = ["build/baseline_2_1/constraints/rmh_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/baseline_2_1/constraints/rmh_top_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The 2.0 partition's views, GDS and whole sign-off run
[[macro]]
name = "rmh_port_pair"
lef = "build/rmh_port_pair_2_0/views/rmh_port_pair.lef"
gds = "build/rmh_port_pair_2_0/final.gds"
lib = { slow = "build/rmh_port_pair_2_0/views/rmh_port_pair_slow.lib", typical = "build/rmh_port_pair_2_0/views/rmh_port_pair_typ.lib", fast = "build/rmh_port_pair_2_0/views/rmh_port_pair_fast.lib" }
report = "build/signoff/rmh_port_pair_2_0/report.json"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "outside reset pin, asserted and released asynchronously and passed through a two-flop synchronizer of clk_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "in test mode the tester drives both resets straight to the flops, past their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the fabric side sees the synchronized core reset through a synchronizer of its own and abandons a transfer under way"

# CONFIGURATION HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_config_fabric.request"]
reason = "request of the configuration transfer, from the fabric to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.acknowledge"]
reason = "acknowledge of the configuration transfer, from the core to the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_config_fabric.hold_*"]
reason = "holding register without reset, loaded only while the handshake is idle and captured through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.reply_*"]
reason = "holding register without reset, loaded at the core's capture and taken by the fabric only on the synchronized acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field uses write data bits 10 to 15 or 22 to 31, which are ignored on write, and htrans bit 0 only tells SEQ from NONSEQ, which the slave treats alike"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

