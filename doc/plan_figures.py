#!/usr/bin/env python3
import argparse
import math
import os
import re

PERIOD = 8.47
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05
DERATE = 0.05
SUPPLY = 1.2

parser = argparse.ArgumentParser(description="Figures of the Dochart-RMH specification")
parser.add_argument("--desc-depth", type=int, default=16)
parser.add_argument("--cells", type=int, default=14000, help="placed cells per partition")
parser.add_argument("--flops", type=int, default=0, help="flops per partition, 0 to use the unit estimate")
parser.add_argument("--other-cell-area", type=float, default=12.0, help="mean area of a cell that is not a flop, um2")
parser.add_argument("--utilization", type=float, default=0.52)
arguments = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_lib = os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_2P_512x32_c2_bm_bist_{}.lib")
cell_lib = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_{}.lib")
sram_lef = os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")
corners = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
           "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
           "fast": ("fast_1p32V_m55C", "fast_1p32V_m40C")}


# LIBERTY READER

def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"\[]+(?:\[[^\]]*\])?', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return items
            if name == ";":
                continue
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                    # some views leave out the semicolon after a 'when' string
                    if tokens[position] not in (";", "}") and tokens[position + 1] in (":", "("):
                        break
                if tokens[position] == ";":
                    position += 1
                items.append((name, " ".join(value).strip('"'), None))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                else:
                    items.append((name, arguments, None))
        return items

    return group()[0][2]


def subgroups(items, kind):
    return [body for name, _, body in items if name == kind and body is not None]


def attribute(items, key):
    for name, value, body in items:
        if name == key and body is None:
            return value
    return None


def numbers(values):
    return [float(x) for x in ",".join(values).replace('"', "").split(",") if x.strip()]


def interpolate(x, axis, values):
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            fraction = (x - axis[i]) / (axis[i + 1] - axis[i])
            return values[i] + fraction * (values[i + 1] - values[i])


def table_value(table, first, second):
    axis1 = axis2 = None
    rows = []
    for name, value, body in table:
        if name == "index_1":
            axis1 = numbers(value)
        elif name == "index_2":
            axis2 = numbers(value)
        elif name == "values":
            rows = [numbers([row]) for row in value]
    if len(rows) == 1:
        if axis2 is not None:
            return interpolate(second, axis2, rows[0])
        if axis1 is not None:
            return interpolate(first, axis1, rows[0])
        return rows[0][0]
    column = [interpolate(second, axis2, row) for row in rows]
    return interpolate(first, axis1, column)


def cells_of(library):
    return {arguments[0]: body for name, arguments, body in library if name == "cell" and body}


def pin_of(cell, pin_name):
    for name, arguments, body in cell:
        if name in ("pin", "bus") and body is not None and arguments[0] == pin_name:
            return body
    raise KeyError(pin_name)


def arc(cell, pin_name, timing_type, kinds, first, second):
    worst = None
    for timing in subgroups(pin_of(cell, pin_name), "timing"):
        if attribute(timing, "timing_type") != timing_type:
            continue
        for kind in kinds:
            for table in subgroups(timing, kind):
                value = table_value(table, first, second)
                worst = value if worst is None else max(worst, value)
    return worst


def energy(cell, pin_name, first, second):
    # default internal power entry of a pin: rise plus fall, pJ
    for power in subgroups(pin_of(cell, pin_name), "internal_power"):
        if attribute(power, "when") is None:
            return sum(table_value(table, first, second)
                       for kind in ("rise_power", "fall_power")
                       for table in subgroups(power, kind))
    return 0.0


def table(title, rows):
    print()
    print(title)
    width = max(len(row[0]) for row in rows)
    for label, value in rows:
        print("  {:<{}}  {}".format(label, width, value))


# KIT DATA

CLOCK_SLEW = 0.10       # ns at the macro and flop clock pins
DATA_SLEW = 0.10        # ns at data pins
READ_LOAD = 0.010       # pF on a read data pin, one register at the pins
FLOP = "sg13g2_sdfrbpq_1"

sram = {}
flop = {}
for corner, (sram_suffix, cell_suffix) in corners.items():
    macro = cells_of(read_liberty(sram_lib.format(sram_suffix)))["RM_IHPSG13_2P_512x32_c2_bm_bist"]
    cells = cells_of(read_liberty(cell_lib.format(cell_suffix)))
    figures = {"clock_to_output": arc(macro, "B_DOUT", "rising_edge", ("cell_rise", "cell_fall"),
                                      CLOCK_SLEW, READ_LOAD)}
    for pin in ("A_DIN", "A_ADDR", "A_MEN", "A_WEN", "B_ADDR", "B_MEN", "B_REN"):
        figures[pin + " setup"] = arc(macro, pin, "setup_rising", ("rise_constraint", "fall_constraint"),
                                      CLOCK_SLEW, DATA_SLEW)
        figures[pin + " hold"] = arc(macro, pin, "hold_rising", ("rise_constraint", "fall_constraint"),
                                     CLOCK_SLEW, DATA_SLEW)
    sram[corner] = figures
    scan_flop = cells[FLOP]
    flop[corner] = {
        "clock_to_q": arc(scan_flop, "Q", "rising_edge", ("cell_rise", "cell_fall"), CLOCK_SLEW, 0.005),
        "setup": arc(scan_flop, "D", "setup_rising", ("rise_constraint", "fall_constraint"), DATA_SLEW, CLOCK_SLEW),
        "hold": arc(scan_flop, "D", "hold_rising", ("rise_constraint", "fall_constraint"), DATA_SLEW, CLOCK_SLEW),
    }
    if corner == "typ":
        typical_cells = cells
        typical_macro = macro
    if corner == "slow":
        slow_cells = cells

table("SRAM pins at {} ns clock and data slew, ns".format(CLOCK_SLEW),
      [(key, "  ".join("{} {:6.3f}".format(c, sram[c][key]) for c in corners)) for key in sram["slow"]])
table("Scan flop {}, ns".format(FLOP),
      [(key, "  ".join("{} {:6.3f}".format(c, flop[c][key]) for c in corners)) for key in flop["slow"]])


# CLOCK ADVANCE

SRAM_BRANCH = 0.3       # ns from the unit gate to the SRAM clock pin, slow corner
LEAF_BRANCH = 1.3       # ns from the unit gate to the neighbouring registers, slow corner
PIN_WIRE = 0.05         # ns of wire between a register and the macro pin
ADVANCE = LEAF_BRANCH - SRAM_BRANCH

slow = sram["slow"]
data_hold = max(slow["A_DIN hold"], slow["A_ADDR hold"], slow["A_MEN hold"], slow["A_WEN hold"],
                slow["B_ADDR hold"], slow["B_MEN hold"], slow["B_REN hold"])
control_setup = max(slow["A_MEN setup"], slow["A_WEN setup"], slow["B_MEN setup"], slow["B_REN setup"])


def hold_slack(advance, corner="slow", scale=1.0):
    leaf = (SRAM_BRANCH + advance) * scale
    arrival = leaf * (1 - DERATE) + flop[corner]["clock_to_q"] * (1 - DERATE) + PIN_WIRE
    hold = max(sram[corner][p + " hold"] for p in ("A_DIN", "A_ADDR", "A_MEN", "A_WEN", "B_ADDR", "B_MEN", "B_REN"))
    required = SRAM_BRANCH * scale * (1 + DERATE) + hold + HOLD_UNCERTAINTY
    return arrival - required


def read_slack(advance):
    launch = SRAM_BRANCH * (1 + DERATE) + slow["clock_to_output"] * (1 + DERATE) + PIN_WIRE
    capture = PERIOD + (SRAM_BRANCH + advance) * (1 - DERATE) - flop["slow"]["setup"] - SETUP_UNCERTAINTY
    return capture - launch


# delay cells scale from slow to fast about as the flop's clock to Q does
fast_scale = flop["fast"]["clock_to_q"] / flop["slow"]["clock_to_q"]
least_advance = ADVANCE - hold_slack(ADVANCE)
table("SRAM clock advance, slow corner with 5% derates, ns", [
    ("largest SRAM input hold", "{:.3f}".format(data_hold)),
    ("largest SRAM control setup", "{:.3f}".format(control_setup)),
    ("least advance for zero hold slack", "{:.2f}".format(least_advance)),
    ("planned advance", "{:.2f}".format(ADVANCE)),
    ("input hold slack, no advance", "{:.2f}".format(hold_slack(0.0))),
    ("input hold slack, planned advance", "{:.2f}".format(hold_slack(ADVANCE))),
    ("input hold slack, fast corner", "{:.2f}".format(hold_slack(ADVANCE, "fast", fast_scale))),
    ("read path slack, no advance", "{:.2f}".format(read_slack(0.0))),
    ("read path slack, planned advance", "{:.2f}".format(read_slack(ADVANCE))),
    ("time left for SRAM control inputs", "{:.2f}".format(PERIOD - ADVANCE - control_setup - SETUP_UNCERTAINTY)),
])


# FLOPS BY UNIT

depth = arguments.desc_depth
pointer = math.ceil(math.log2(depth))
# unit: (free-running, gated)
port_units = {
    "ingress checker": (34, 68 + 32 + 5 + 5 + 4 + 64 + 42 + 18 + 5),    # skid, CRC, index, length, state, staging, write, pointers, result
    "ingress queue": (16 + 1,                                           # configuration, pause
                      depth * 73 + 3 * pointer + 1                      # descriptors and their pointers
                      + 9 + 5 + 64 + 32 + 33 + 10 + 4),                 # stream, prefetch, read, head, occupancy, state
    "egress queue": (0, 42 + 9),                                        # write register, write pointer
    "egress framer": (0, 9 + 32 + 66 + 34 + 32 + 5 + 5 + 4 + 10 + 2),  # read, skid, tx, CRC, counts, state, credit
    "gate enables": (8, 0),
}
partition_common = {"broadcast input": (35, 0)}
top_core_units = {
    "boundary inputs and synchronizers": (32 + 8 + 6 + 2 + 12, 0),      # ev_, cr_, synchronizers, ready, gate enables
    "statistics": (0, 33 * 32),
    "sequencer and broadcast": (0, 96 + 35 + 6 + 8 + 3),                # sequence, broadcast, busy, grants, round-robin
    "credits": (0, 8 * 10 + 8 + 1),
    "live configuration": (0, 8 + 8 * 16),
    "read-back holding": (0, 32 + 136 + 8),
}
top_fabric_units = {
    "bus interface and synchronizers": (18 + 3 + 2 + 2 + 4, 0),         # address phase, response, synchronizers
    "registers and holding": (0, 32 + 136 + 136 + 8),                   # read data, copy, holding, state
}


def total(units, index):
    return sum(value[index] for value in units.values())


partition_free = 2 * total(port_units, 0) + total(partition_common, 0)
partition_gated = 2 * total(port_units, 1)
partition_flops = arguments.flops or partition_free + partition_gated
top_core = total(top_core_units, 0) + total(top_core_units, 1)
top_fabric = total(top_fabric_units, 0) + total(top_fabric_units, 1)
table("Flops, DESC_DEPTH {} (estimate)".format(depth), [
    ("partition, free-running", partition_free),
    ("partition, gated", partition_gated),
    ("partition, total", partition_flops),
    ("partition, one scan chain of eight", math.ceil(partition_flops / 8)),
    ("partition cells per descriptor entry", "about {}".format(2 * 73 * 3)),
    ("top clk_core, total", top_core),
    ("top clk_core, one chain of two", math.ceil(top_core / 2)),
    ("top clk_fabric, one chain", top_fabric),
    ("top core, free-running", total(top_core_units, 0)),
])


# FLOORPLAN

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(sram_lef).read(), flags=re.M)
SRAM_WIDTH, SRAM_HEIGHT = float(size.group(1)), float(size.group(2))
ROW = 3.78
SITE = 0.48
HALO = 10.0             # keep-out on the logic side of each SRAM row
END_GAP = 10.0          # from the partition's west and east edges to the SRAMs
MIDDLE_GAP = 20.0       # between the two SRAMs of a row
EDGE_MARGIN = 10.0      # die edge to partition on the west, east and north
CHANNEL = 20.0          # between north and south partitions
COLUMN = 120.0          # top's centre column
SOUTH_BAND_LEAST = 120.0

flop_area = float(attribute(typical_cells[FLOP], "area"))
cell_area = partition_flops * flop_area + (arguments.cells - partition_flops) * arguments.other_cell_area
free_area = cell_area / arguments.utilization
width = math.ceil((2 * SRAM_WIDTH + 2 * END_GAP + MIDDLE_GAP) / SITE) * SITE
band = math.ceil(free_area / width / ROW) * ROW
row_strip = SRAM_HEIGHT + HALO
height = math.ceil((2 * row_strip + band) / ROW) * ROW
die_width = 2 * EDGE_MARGIN + 2 * width + COLUMN
stacked = EDGE_MARGIN + 2 * height + CHANNEL
south_band = max(SOUTH_BAND_LEAST, die_width / 1.5 - stacked)
die_height = stacked + south_band
TOP_CELLS = 10000
top_cell_area = (top_core + top_fabric) * flop_area + (TOP_CELLS - top_core - top_fabric) * arguments.other_cell_area
top_area = COLUMN * (2 * height + CHANNEL + EDGE_MARGIN) + die_width * south_band
table("Floorplan (estimate until synthesis), um and um2", [
    ("placed cells per partition", arguments.cells),
    ("scan flop area", "{:.2f}".format(flop_area)),
    ("mean area of other cells (assumed)", "{:.1f}".format(arguments.other_cell_area)),
    ("standard-cell area per partition", "{:.0f}".format(cell_area)),
    ("mean cell area", "{:.1f}".format(cell_area / arguments.cells)),
    ("free area at {:.0%}".format(arguments.utilization), "{:.0f}".format(free_area)),
    ("SRAM", "{} x {}".format(SRAM_WIDTH, SRAM_HEIGHT)),
    ("partition width", "{:.2f}".format(width)),
    ("logic band height", "{:.2f} ({} rows)".format(band, round(band / ROW))),
    ("partition height", "{:.2f}".format(height)),
    ("utilization in the band", "{:.1%}".format(cell_area / (width * band))),
    ("die width", "{:.2f}".format(die_width)),
    ("south band", "{:.2f}".format(south_band)),
    ("die height", "{:.2f}".format(die_height)),
    ("aspect", "{:.3f}".format(die_width / die_height)),
    ("least die height (width / 1.5)", "{:.2f}".format(die_width / 1.5)),
    ("largest die height (width / 1.2)", "{:.2f}".format(die_width / 1.2)),
    ("top's own area", "{:.0f}".format(top_area)),
    ("top utilization, {} cells".format(TOP_CELLS), "{:.1%}".format(top_cell_area / top_area)),
])


# POWER

clock_pin = float(attribute(pin_of(typical_cells[FLOP], "CLK"), "capacitance"))
flop_clock_energy = energy(typical_cells[FLOP], "CLK", CLOCK_SLEW, 0.0)
buffer_energy = energy(typical_cells["sg13g2_buf_8"], "X", CLOCK_SLEW, 0.03)
gate_energy = energy(typical_cells["sg13g2_slgcp_1"], "CLK", CLOCK_SLEW, 0.0)
gate_pin = float(attribute(pin_of(typical_cells["sg13g2_slgcp_1"], "CLK"), "capacitance"))
CLOCK_WIRE_PER_SINK = 0.004     # pF
CLOCK_WIRE_PER_UM = 0.000145    # pF, the platform's clock wire estimate
energy_per_flop = (flop_clock_energy + (clock_pin + CLOCK_WIRE_PER_SINK) * SUPPLY ** 2 + buffer_energy / 8)

# root: trunk to the die centre, five branches, one buffer every 150 um, the unit gates
root_wire = die_height / 2 + 5 * (height / 2 + COLUMN / 2)
unit_gates = 4 * 10 + 10
root_energy = (root_wire * CLOCK_WIRE_PER_UM * SUPPLY ** 2 + root_wire / 150 * buffer_energy
               + unit_gates * (gate_energy + gate_pin * SUPPLY ** 2))

# share of cycles that a unit's gate is open under full load
open_share = {"ingress checker": 0.15, "ingress queue": 0.25, "egress queue": 1.0, "egress framer": 1.0}
top_open_share = {"statistics": 0.15, "sequencer and broadcast": 1.0, "credits": 1.0}
full_clocked = 8 * sum(port_units[u][1] * s for u, s in open_share.items()) + sum(
    top_core_units[u][1] * s for u, s in top_open_share.items())
free_flops = 4 * partition_free + total(top_core_units, 0)

# data: toggles at full load, each bit toggling half the cycles
toggle = 0.035                  # pJ per register bit toggle with its fan-out
crc_step = 500 * 0.5 * 0.0097   # pJ, one 32-bit CRC step of about 500 XOR2
data_energy = (8 * (130 * 0.5 * toggle + crc_step)          # egress write, read, skid, tx and CRC
               + (130 * 0.5 * toggle + crc_step)            # one ingress port receiving at a time
               + 35 * 0.5 * 0.54 * SUPPLY ** 2 / 2          # broadcast to four partitions, 0.54 pF a bit
               + 33 * 0.5 * 0.17 * SUPPLY ** 2 / 2          # head stream, 0.17 pF a bit
               + 8 * 34 * 0.5 * 0.020 * SUPPLY ** 2 / 2     # tx pins, 20 fF
               + 10.0)                                       # control logic (assumed)
OTHER_CELL_LEAKAGE = 0.150      # nW, typical corner (assumed)
flop_leakage = float(attribute(typical_cells[FLOP], "cell_leakage_power")) / 1000
slow_flop_leakage = float(attribute(slow_cells[FLOP], "cell_leakage_power")) / 1000
all_flops = 4 * partition_flops + top_core + top_fabric
leakage_nw = all_flops * flop_leakage + (4 * arguments.cells + TOP_CELLS - all_flops) * OTHER_CELL_LEAKAGE
leakage_mw = leakage_nw * 1e-6
fabric_idle_mw = total(top_fabric_units, 0) * energy_per_flop * 50e6 * 1e-9

idle = free_flops * energy_per_flop + root_energy
full = (free_flops + full_clocked) * energy_per_flop + root_energy + data_energy
idle_mw = idle * 118e6 * 1e-9 + leakage_mw + fabric_idle_mw
full_mw = full * 118e6 * 1e-9 + leakage_mw + fabric_idle_mw
most_free = (0.14 * full - root_energy) / energy_per_flop
table("Standard-cell power, typical corner (estimate)", [
    ("clock energy per flop and cycle, pJ", "{:.4f}".format(energy_per_flop)),
    ("clock root, trunk and unit gates, pJ", "{:.2f}".format(root_energy)),
    ("free-running core flops", free_flops),
    ("gated flops clocked per cycle at full load", "{:.0f}".format(full_clocked)),
    ("data switching at full load, pJ", "{:.1f}".format(data_energy)),
    ("idle, pJ per cycle", "{:.1f}".format(idle)),
    ("full load, pJ per cycle", "{:.1f}".format(full)),
    ("leakage, mW", "{:.3f}".format(leakage_mw)),
    ("scan flop leakage, slow over typical", "{:.0f}".format(slow_flop_leakage / flop_leakage)),
    ("fabric bus interface at idle, mW", "{:.3f}".format(fabric_idle_mw)),
    ("idle, mW", "{:.2f}".format(idle_mw)),
    ("full load, mW", "{:.2f}".format(full_mw)),
    ("idle over full load", "{:.1%}".format(idle_mw / full_mw)),
    ("most free-running core flops for 14%", "{:.0f}".format(most_free)),
])


# POWER GRID

def access_energy(pin_name, condition):
    for power in subgroups(pin_of(typical_macro, pin_name), "internal_power"):
        if attribute(power, "when").replace(" ", "") == condition:
            return table_value(subgroups(power, "rise_power")[0], 0, 0)
    raise KeyError(condition)


write_energy = access_energy("A_CLK", "A_MEN&A_WEN&!A_REN")
read_energy = access_energy("B_CLK", "B_MEN&!B_WEN&B_REN")
egress_sram = 19 / 20 * (write_energy + read_energy)
ingress_sram = 16 / 20 * (write_energy + read_energy) / 8
top_share = (total(top_core_units, 0) + sum(top_core_units[u][1] * s for u, s in top_open_share.items())) \
    * energy_per_flop + root_energy + 35 * 0.5 * 0.54 * SUPPLY ** 2 / 2 + 5.0
partition_mw = ((full - top_share) / 4 + 2 * egress_sram + 2 * ingress_sram) * 118e6 * 1e-9
core_mw = 4 * partition_mw + top_share * 118e6 * 1e-9
partition_ma = partition_mw / SUPPLY
core_ma = core_mw / SUPPLY

TM1_WIDTH, TM1_PITCH = 6.0, 100.0
M5_WIDTH = 5.0
TM2_WIDTH, TM2_PITCH = 10.0, 100.0
tm1_straps = round(width / TM1_PITCH)
tm1_current = partition_ma / tm1_straps
tm1_drop = tm1_current / height * (0.021 / TM1_WIDTH) * TM2_PITCH ** 2 / 8
sram_current = egress_sram * 118e6 * 1e-9 / SUPPLY
m5_drop = 0.7 * sram_current / SRAM_WIDTH * (0.103 / M5_WIDTH) * TM1_PITCH ** 2 / 8
rail_current = (full - top_share) / 4 * 118e6 * 1e-9 / SUPPLY / (width * band) * ROW
rail_drop = rail_current * (0.135 / 0.44) * TM1_PITCH ** 2 / 8
tm2_straps = round(die_height / TM2_PITCH)
tm2_current = core_ma / tm2_straps
tm2_both = tm2_current * die_width * (0.0145 / TM2_WIDTH) / 8
tm2_one = tm2_current * die_width * (0.0145 / TM2_WIDTH) / 2
table("Supply currents and static drop at full load, typical corner (estimate)", [
    ("SRAM energy per write and read, pJ", "{:.1f} {:.1f}".format(write_energy, read_energy)),
    ("egress SRAM, pJ per cycle", "{:.1f}".format(egress_sram)),
    ("partition, mW and mA", "{:.1f} {:.1f}".format(partition_mw, partition_ma)),
    ("core, mW and mA", "{:.1f} {:.1f}".format(core_mw, core_ma)),
    ("TopMetal1 VDD straps per partition", tm1_straps),
    ("current per TopMetal1 strap, mA", "{:.2f}".format(tm1_current)),
    ("drop along TopMetal1, mV", "{:.3f}".format(tm1_drop)),
    ("drop along a Metal5 SRAM strap, mV", "{:.3f}".format(m5_drop)),
    ("drop along a Metal1 rail, mV", "{:.4f}".format(rail_drop)),
    ("TopMetal2 VDD straps", tm2_straps),
    ("current per TopMetal2 strap, mA", "{:.2f}".format(tm2_current)),
    ("drop along TopMetal2, fed at both ends, mV and %", "{:.2f} {:.2%}".format(tm2_both, tm2_both / 1000 / SUPPLY)),
    ("drop along TopMetal2, fed at one end, mV and %", "{:.2f} {:.2%}".format(tm2_one, tm2_one / 1000 / SUPPLY)),
])


# KIT-UPDATE ECO

BANNED_SHARE = 1 / 8            # of the cells that are not flops (assumed)
REBUILD_GROWTH = 8.0            # um2 a banned cell, mean over swap and rebuild (assumed)
TREE_AND_REPAIR = 0.20          # area added by the clock tree and repairs
eco_growth = (arguments.cells - partition_flops) * BANNED_SHARE * REBUILD_GROWTH
before = arguments.utilization * (1 + TREE_AND_REPAIR)
table("Kit-update ECO, per partition (estimate)", [
    ("banned instances", "{:.0f}".format((arguments.cells - partition_flops) * BANNED_SHARE)),
    ("area added, um2", "{:.0f}".format(eco_growth)),
    ("area added, share of cell area", "{:.1%}".format(eco_growth / cell_area)),
    ("utilization before the ECO", "{:.1%}".format(before)),
    ("utilization after the ECO", "{:.1%}".format(before * (1 + eco_growth / cell_area))),
])
