include = ["signoff/rmh_port_pair_3_0.limits.toml"]
design = "designs/rmh_port_pair_3_0.json"

# Release 3.0: release 2.2's gated design on a new outline, sized at 52%
# starting utilization, at a core period of 7.69 ns.
[files]
synth = "build/rmh_port_pair_3_0/synth.v"
def = "build/rmh_port_pair_3_0/final.def"
gds = "build/rmh_port_pair_3_0/final.gds"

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

# PIN ORDER
# The 3.0 footprint's own order
[[rebuilt]]
committed = "flow/rmh_port_pair_3_0/pin_order.csv"
built = "build/rmh_port_pair_3_0/pin_order.csv"

# OUTLINE
# At most the 52% outline of the specification with its rounding
[[goal]]
figure = "die_area_um2"
max = 1113000

# POWER
# Release 2.2's power on the same workload, 28.82 mW
[[goal]]
figure = "power_mw"
max = 28.82

# MARGINS
# The specification's sign-off margins of release 3.0, at every mode and
# corner
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# ELECTRICAL LIMITS
# The slew and fanout that the repairs aim at on data paths
[timing]
max_slew_ns = 0.75
max_fanout = 8

# MODES
[[mode]]
name = "func"
sdc = ["constraints/release_2_2/rmh_port_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_2_2/rmh_port_pair_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# BOUNDARY BUDGETS
# Each clk_core cycle is split between the partition and the top as the specification's boundary budgets give it at 7.69 ns.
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
output_ns = [0.0, 5.6]

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ev_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.1, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.1, 4.4]

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.1, 3.2]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.1, 3.1]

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
