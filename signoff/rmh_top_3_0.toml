include = ["signoff/rmh_top_3_0.limits.toml"]
design = "designs/rmh_top_3_0.json"

# Release 3.0: release 2.2's gated design on a new die around four copies
# of the 3.0 partition, at a core period of 7.69 ns.
[files]
synth = "build/rmh_top_3_0/synth.v"
def = "build/rmh_top_3_0/final.def"
gds = "build/rmh_top_3_0/final.gds"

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
committed = "flow/rmh_top_3_0/pin_order.csv"
built = "build/rmh_top_3_0/pin_order.csv"

# OUTLINE
# At most the 52% die of the specification with its rounding
[[goal]]
figure = "die_area_um2"
max = 4975000

# POWER
# Release 2.2's power on the same workload, 123.35 mW with its four partitions
[[goal]]
figure = "power_mw"
max = 123.35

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
sdc = ["constraints/release_3_0/rmh_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_2_2/rmh_top_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The 3.0 partition's views, GDS and whole sign-off run
[[macro]]
name = "rmh_port_pair"
lef = "build/rmh_port_pair_3_0/views/rmh_port_pair.lef"
gds = "build/rmh_port_pair_3_0/final.gds"
lib = { slow = "build/rmh_port_pair_3_0/views/rmh_port_pair_slow.lib", typical = "build/rmh_port_pair_3_0/views/rmh_port_pair_typ.lib", fast = "build/rmh_port_pair_3_0/views/rmh_port_pair_fast.lib" }
report = "build/signoff/rmh_port_pair_3_0/report.json"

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

[power]
workload = "test=workload"

# IDLE GATES
# Counts the edges that each clock gate passes in an idle spell, which no port shows.
[[extra_bench]]
top = "rmh_gate_idle_tb"
files = ["build/release_1_2/src/tb/rmh_ref_model.sv", "build/release_1_2/src/tb/rmh_ahb_master.sv", "build/release_1_2/src/tb/rmh_gate_idle_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# RELEASE 1.1 COUNTERS
# The saturating counters exist only as release 1.1's patch, which the 1.2
# copy applies too, so each fault patch edits that patch. The counter bench on
# the 1.2 copy, which deposits top counts into the statistics registers, must
# fail; the sign-off bench cannot reach 2^32.
[[fault]]
patch = "tests/faults/error_counter_wraps.patch"
build = "make source-1-2"
command = "make check-counters-1-2"
says = "FAIL check-counters: COUNTERS FAIL"

[[fault]]
patch = "tests/faults/good_counter_saturates.patch"
build = "make source-1-2"
command = "make check-counters-1-2"
says = "FAIL check-counters: COUNTERS FAIL"

# HELD-OPEN SEQUENCER GATE
# A gate held open changes no function, so only the idle gate bench, run as
# an own test on the 1.2 copy, can catch it.
[[fault]]
patch = "tests/faults/sequencer_gate_held_open.patch"
build = "make source-1-2"
command = "make gate-idle-1-2"
says = "GATE IDLE FAIL"

# NARROW READS
# The 1.2 RTL exists only as its release patch, so each fault patch edits that
# patch. One keeps release 1.1's ERROR for byte and halfword reads, the other
# lets byte and halfword writes through, and the bench must fail.
[[fault]]
patch = "tests/faults/narrow_reads_refused.patch"
build = "make source-1-2"
fails = "bench"

[[fault]]
patch = "tests/faults/narrow_writes_accepted.patch"
build = "make source-1-2"
fails = "bench"

# REVIEW FIXES
# Each patch takes out the fix of one serious review finding from the released
# RTL, which the 1.2 copy is made from again, and the bench must fail.
[[fault]]
patch = "tests/faults/ingress_input_behind_gate.patch"
build = "make source-1-2"
fails = "bench"

[[fault]]
patch = "tests/faults/framer_ready_ignored.patch"
build = "make source-1-2"
fails = "bench"

[[fault]]
patch = "tests/faults/fabric_copy_reload_dropped.patch"
build = "make source-1-2"
fails = "bench"

[[fault]]
patch = "tests/faults/write_answered_at_launch.patch"
build = "make source-1-2"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_words_only.patch"
build = "make source-1-2"
fails = "bench"

# CLOCK GATES OF THE TOP
# Each patch takes out the fix of one serious finding of the gating review.
[[fault]]
patch = "tests/faults/sequencer_wake_missing.patch"
build = "make source-1-2"
fails = "bench"

[[fault]]
patch = "tests/faults/sequencer_wake_stale_enable.patch"
build = "make source-1-2"
fails = "bench"

[[fault]]
patch = "tests/faults/broadcast_end_ungated.patch"
build = "make source-1-2"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_return_missed.patch"
build = "make source-1-2"
fails = "bench"

[[fault]]
patch = "tests/faults/config_edge_behind_gate.patch"
build = "make source-1-2"
fails = "bench"

[[fault]]
patch = "tests/faults/fabric_copy_gate_misses_acknowledge.patch"
build = "make source-1-2"
fails = "bench"

# PARTITION GATES IN RESET
# The patch closes the partition's unit gates in reset again, as in release
# 1.0. Only a reset from a random start shows it, so the main bench's
# reset_core runs from 300 of them as an own test.
[[fault]]
patch = "tests/faults/partition_gates_closed_in_reset.patch"
build = "make source-1-2"
command = "make check-reset-starts"
says = "RESET STARTS FAIL"
