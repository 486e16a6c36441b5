include = ["signoff/rmh_port_pair_2_1.limits.toml"]
name = "rmh_port_pair_2_1_baseline"
design = "designs/rmh_port_pair_2_0.json"

# Baseline of release 2.1: release 2.0's signed-off layout, timed at the 2.1
# core period with 2.0's budgets (2.0's constraints, period changed only).
[files]
synth = "build/rmh_port_pair_2_0/synth.v"
def = "build/rmh_port_pair_2_0/final.def"
gds = "build/rmh_port_pair_2_0/final.gds"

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
# The partition's fixed outline, 1,263.36 x 929.88 um
[[goal]]
figure = "die_area_um2"
max = 1174774

# MODES
[[mode]]
name = "func"
sdc = ["build/baseline_2_1/constraints/rmh_port_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/baseline_2_1/constraints/rmh_port_pair_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# BOUNDARY BUDGETS
# Each clk_core cycle is split between the partition and the top as the specification's boundary budgets give it.
[[timing.port]]
name = "*_rx_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "*_tx_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "hd_*"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "ev_*"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.1, 6.2]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.1, 6.2]

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.1, 4.2]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.1, 4.2]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.1, 4.2]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"
