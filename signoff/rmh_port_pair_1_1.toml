include = ["signoff/rmh_port_pair.limits.toml", "signoff/rmh_port_pair_1_1.frozen.toml"]
design = "designs/rmh_port_pair_1_1.json"

# Release 1.1: the RTL is the 1.1 copy, whose unit gates also open in reset.
# The layout is release 1.0's kit-update ECO with that netlist change and the
# spare-cell groups.
[files]
synth = "build/rmh_port_pair_1_1/synth.v"
def = "build/rmh_port_pair_1_1/final.def"
gds = "build/rmh_port_pair_1_1/final.gds"

# CORNERS
# The kit's corners, extracted with its rules raised 15% on Metal2 to Metal5.
# The raised copy keeps the rules' file name, so each corner keeps the spread
# that sign-off gives the kit's rules.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

# FROZEN
# Held to release 1.0's ECO layout: ports, pin shapes, pin order, outline and
# the place of every cell. The exceptions, written from the ECO's record, are
# the gates that the netlist change leaves without load. Fill taken out under
# new cells is not counted by this check, and the project's own fill check
# holds the layout to the record.
[frozen]
start = "build/rmh_port_pair_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[rebuilt]]
committed = "signoff/rmh_port_pair_1_1.frozen.toml"
built = "build/rmh_port_pair_1_1/frozen.toml"

# PIN ORDER
[[rebuilt]]
committed = "flow/rmh_port_pair/pin_order.csv"
built = "build/rmh_port_pair_1_1/pin_order.csv"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rmh_port_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmh_port_pair_shift.sdc"]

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
