#!/usr/bin/env python3
# ==============================================================================
# floorplan.py  Outline, SRAM band and pin order from the netlist
# ==============================================================================

import math
import os
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION    = 0.53
ASPECT         = 1.6
CORE_MARGIN    = 1.08
ROW_HEIGHT     = 0.27
SITE_WIDTH     = 0.054
TAP_MASTER     = "TAPCELL_ASAP7_75t_R"
TAP_DISTANCE   = 25.0
STRIP_MINIMUM  = 10.0
STRIP_DENSITY  = 55.0
STRIP_MARGIN   = 1.5
MACRO_HALO     = 2.0
TRUNK_GAP      = 10.8

# Channel widths before the spare width is shared out
PAIR_CHANNEL   = 12.96
COLUMN_WEST    = 8.64
COLUMN_EAST    = 12.96
CHANNEL_LIMIT  = 24.0

WIDE_MASTER    = "fakeram_256x128"
NARROW_MASTER  = "fakeram7_256x32"
STREAMS        = ("rx_in", "rx_out", "tx_in", "tx_out")
POSITIONS      = 8
PIN_WIDTH      = {"M5": 0.024, "M7": 0.032}
PIN_DEPTH      = 0.3

# Routing tracks as the platform's track script sets them (offset, pitch)
TRACKS         = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M7": (0.016, 0.064)}
NORTH_PITCH    = 0.432
CORNER_KEEPOUT = 2.0

PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
ANY_FLOP   = re.compile(r"^(DFF|SDF)")
REPEATER   = re.compile(r"^(BUF|INV)")


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / float(dbu * dbu)


# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

def cell_areas(db, block):
    dbu = block.getDbUnitsPerMicron()
    standard = 0.0
    macros = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area_um2(master, dbu)
            continue

        # A plain flop is counted as the scan flop that replaces it.
        match = PLAIN_FLOP.match(master.getName())
        if match:
            master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
            if master is None:
                sys.exit(f"floorplan: no scan twin for {inst.getMaster().getName()}")
            flops += 1
        standard += area_um2(master, dbu)
    return standard, macros, flops


def flop_sinks(net):
    return [iterm.getInst() for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "D"
            and ANY_FLOP.match(iterm.getInst().getMaster().getName())]


def flop_drivers(net):
    return [iterm.getInst() for iterm in net.getITerms()
            if iterm.isOutputSignal() and ANY_FLOP.match(iterm.getInst().getMaster().getName())]


def next_nets(net, forward):
    """Nets one buffer or inverter further from the port."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not REPEATER.match(inst.getMaster().getName()):
            continue
        if forward != iterm.isInputSignal():
            continue
        for other in inst.getITerms():
            if other.getNet() is not None and other.isOutputSignal() == forward:
                found.append(other.getNet())
    return found


def port_flops(block):
    found = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        forward = bterm.getIoType() == "INPUT"
        for hop in [net] + next_nets(net, forward):
            for inst in (flop_sinks(hop) if forward else flop_drivers(hop)):
                found[inst.getName()] = inst
    return list(found.values())


def sram_instances(block):
    wide = []
    narrow = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        bank = re.search(r"g_bank\[(\d+)\]", inst.getName())
        key = (int(bank.group(1)) if bank else len(wide) + len(narrow), inst.getName())
        if master.getName() == WIDE_MASTER:
            wide.append((key, inst))
        elif master.getName() == NARROW_MASTER:
            narrow.append((key, inst))
        else:
            sys.exit(f"floorplan: unexpected macro {inst.getName()} ({master.getName()})")
    if len(wide) != 8 or len(narrow) != 4:
        sys.exit(f"floorplan: expected 8 {WIDE_MASTER} and 4 {NARROW_MASTER}, "
                 f"found {len(wide)} and {len(narrow)}")
    wide.sort(key=lambda item: item[0])
    narrow.sort(key=lambda item: item[0])
    return [inst for key, inst in wide], [inst for key, inst in narrow]


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

def track_phase(master, dbu):
    """Offset, modulo the M4 pitch, at which a vertically flipped macro's pins sit on track."""
    offset, pitch = TRACKS["M4"]
    box = master.findMTerm("clk").getMPins()[0].getGeometry()[0]
    centre = (box.yMin() + box.yMax()) / 2.0 / dbu
    flipped = master.getHeight() / dbu - centre
    return round((offset - flipped) % pitch, 4)


def outline(fixed_area, tap_area):
    """Die of 1.6:1 whose core holds cells, taps and macros at 53%."""
    core_height = math.sqrt(fixed_area / UTILIZATION / ASPECT)
    for _ in range(5):
        taps = core_height / ROW_HEIGHT * (ASPECT * core_height / TAP_DISTANCE + 2)
        core_area = (fixed_area + taps * tap_area) / UTILIZATION

        # (1.6 H - 2m)(H - 2m) = core area, solved for the die height H
        a = ASPECT
        b = -2 * CORE_MARGIN * (ASPECT + 1)
        c = 4 * CORE_MARGIN ** 2 - core_area
        die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
        core_height = die_height - 2 * CORE_MARGIN

    rows = round(core_height / ROW_HEIGHT)
    die_height = rows * ROW_HEIGHT + 2 * CORE_MARGIN
    sites = round((ASPECT * die_height - 2 * CORE_MARGIN) / SITE_WIDTH)
    core_width = sites * SITE_WIDTH
    die_width = core_width + 2 * CORE_MARGIN
    return die_width, die_height, core_width, rows


def band_rows(rows, macro_height, phase):
    """Rows under the SRAM band top such that the flipped macros' pins sit on track.

    place_macro moves a macro onto the track grid, which would push it past a
    core edge that is not on that grid, so the core top gives up to seven rows
    to the north margin instead."""
    pitch = TRACKS["M4"][1]
    for trimmed in range(rows, rows - 16, -1):
        bottom = CORE_MARGIN + trimmed * ROW_HEIGHT - macro_height
        if abs((bottom - phase + pitch / 2) % pitch - pitch / 2) < 1e-4:
            return trimmed
    sys.exit("floorplan: no row count puts the SRAM pins on track")


# ------------------------------------------------------------------------------
# SRAM band
# ------------------------------------------------------------------------------

def sram_band(core_left, core_width, core_top, wide, narrow, dbu):
    """Place commands for four banks, west to east, around the clock trunk."""
    wide_width = wide[0].getMaster().getWidth() / dbu
    wide_height = wide[0].getMaster().getHeight() / dbu
    narrow_width = narrow[0].getMaster().getWidth() / dbu
    narrow_height = narrow[0].getMaster().getHeight() / dbu
    if abs(2 * narrow_height - wide_height) > 0.01:
        sys.exit("floorplan: two 256x32 macros no longer stand as high as one 256x128")

    # Banks 1 and 2 carry the 256x32 columns and flank the trunk.
    channels = [PAIR_CHANNEL, COLUMN_WEST + narrow_width + COLUMN_EAST,
                COLUMN_WEST + narrow_width + COLUMN_EAST, PAIR_CHANNEL]
    needed = 8 * wide_width + sum(channels) + TRUNK_GAP
    spare = core_width - needed
    if spare < 0:
        sys.exit(f"floorplan: SRAM band needs {needed:.2f} um, core is {core_width:.2f} um wide")

    # Spare width widens the channels first, then opens the gaps between banks.
    widening = min(spare / 8.0, CHANNEL_LIMIT - PAIR_CHANNEL)
    channels = [width + widening for width in channels]
    gap = (spare - 4 * widening) / 4.0
    column_west = COLUMN_WEST + widening / 2.0
    bank_widths = [2 * wide_width + width for width in channels]

    # Banks 1 and 2 meet at the trunk in the middle of the core.
    middle = core_left + core_width / 2.0
    east_of_bank = {1: middle - TRUNK_GAP / 2.0}
    west_of_bank = {1: east_of_bank[1] - bank_widths[1]}
    west_of_bank[0] = west_of_bank[1] - gap - bank_widths[0]
    west_of_bank[2] = middle + TRUNK_GAP / 2.0
    west_of_bank[3] = west_of_bank[2] + bank_widths[2] + gap

    band_bottom = core_top - wide_height
    commands = []
    for bank in range(4):
        x = west_of_bank[bank]
        west_macro = wide[2 * bank]
        east_macro = wide[2 * bank + 1]

        # Pin edges face the channel; the vertical flip puts clock and address south.
        commands.append((west_macro, x, band_bottom, "R180"))
        commands.append((east_macro, x + wide_width + channels[bank], band_bottom, "MX"))

        # 256x32 column in the channel, pins east toward the east 256x128
        if bank in (1, 2):
            first = 0 if bank == 1 else 2
            column_x = x + wide_width + column_west
            commands.append((narrow[first], column_x, band_bottom, "R180"))
            commands.append((narrow[first + 1], column_x, band_bottom + narrow_height, "R180"))

    layout = {
        "band_bottom": band_bottom,
        "channels": channels,
        "bank_gap": gap,
        "trunk": (middle - TRUNK_GAP / 2.0, middle + TRUNK_GAP / 2.0),
    }
    return commands, layout


# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

def bus_names(block):
    names = {}
    for bterm in block.getBTerms():
        match = re.match(r"^(\w+)\[(\d+)\]$", bterm.getName())
        key = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
        names[key] = bterm.getName()
    return names


def south_order(names):
    order = []
    for position in range(POSITIONS):
        for stream in STREAMS:
            order += [(f"{stream}_block", 66 * position + bit) for bit in range(66)]
            order += [(f"{stream}_path", 10 * position + bit) for bit in range(10)]
            order.append((f"{stream}_valid", position))
    order += [("result_data", bit) for bit in range(64)]
    order += [("result_valid", None), ("result_ready", None)]
    return [names.pop(key) for key in order]


def north_order(names):
    order = [("tod_time", bit) for bit in range(80)] + [("tod_valid", None)]
    order += [("ring_in_data", bit) for bit in range(64)] + [("ring_in_valid", None)]
    clocks = len(order)
    order += [(name, None) for name in ("core_clk", "half_clk", "tod_clk", "ring_clk", "scan_clk")]
    order += [("ring_out_data", bit) for bit in range(64)] + [("ring_out_valid", None)]
    order += [(name, None) for name in ("rst_core_n", "rst_half_n", "rst_tod_n", "rst_ring_n")]
    order += [("test_mode", None), ("scan_en", None)]
    for bit in range(16):
        order += [("scan_in", bit), ("scan_out", bit)]
    return [names.pop(key) for key in order], clocks


def on_track(x, layer, tracks):
    offset, pitch = tracks[layer]
    return offset + round((x - offset) / pitch) * pitch


def pin_commands(block, die_width, die_height):
    tracks = TRACKS
    names = bus_names(block)
    south = south_order(names)
    north, clock_index = north_order(names)
    if names:
        sys.exit(f"floorplan: ports outside the pin order: {sorted(names.values())[:8]}")

    commands = []
    pitch = (die_width - 2 * CORNER_KEEPOUT) / len(south)
    for index, name in enumerate(south):
        layer = "M5" if index % 2 == 0 else "M7"
        x = on_track(CORNER_KEEPOUT + (index + 0.5) * pitch, layer, tracks)
        commands.append((name, layer, x, 0.0))

    # Clock pins at the centre of the north edge
    start = die_width / 2.0 - (clock_index + 2) * NORTH_PITCH
    for index, name in enumerate(north):
        layer = "M5" if index % 2 == 0 else "M7"
        x = on_track(start + index * NORTH_PITCH, layer, tracks)
        commands.append((name, layer, x, die_height))
    return commands, pitch


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(netlist_db, out_dir):
    db = odb.dbDatabase.create()
    odb.read_db(db, netlist_db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    standard, macros, flops = cell_areas(db, block)
    tap_area = area_um2(db.findMaster(TAP_MASTER), dbu)
    die_width, die_height, core_width, rows = outline(standard + macros, tap_area)
    wide, narrow = sram_instances(block)
    phases = {track_phase(inst.getMaster(), dbu) for inst in wide + narrow}
    if len(phases) != 1:
        sys.exit(f"floorplan: the SRAM masters need different track phases {sorted(phases)}")
    rows = band_rows(rows, wide[0].getMaster().getHeight() / dbu, phases.pop())
    core_height = rows * ROW_HEIGHT
    core_left = core_bottom = CORE_MARGIN
    core_top = core_bottom + core_height

    # Port strip: port flops at 55% with room for their buffers and delay cells
    strip_flops = port_flops(block)
    strip_flop_area = 0.0
    for inst in strip_flops:
        match = PLAIN_FLOP.match(inst.getMaster().getName())
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}") if match else inst.getMaster()
        strip_flop_area += area_um2(master, dbu)
    strip_needed = STRIP_MARGIN * strip_flop_area / (STRIP_DENSITY / 100.0 * core_width)
    strip_height = math.ceil(max(STRIP_MINIMUM, strip_needed) / ROW_HEIGHT) * ROW_HEIGHT

    placements, layout = sram_band(core_left, core_width, core_top, wide, narrow, dbu)
    pins, south_pitch = pin_commands(block, die_width, die_height)

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the synthesized netlist\n")
        handle.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        handle.write(f"export CORE_AREA = {core_left:.3f} {core_bottom:.3f} "
                     f"{core_left + core_width:.3f} {core_top:.3f}\n")
        handle.write(f"export MACRO_ROWS_HALO_X = {MACRO_HALO}\n")
        handle.write(f"export MACRO_ROWS_HALO_Y = {MACRO_HALO}\n")
        handle.write(f"export SKINKOR_STRIP_HEIGHT = {strip_height:.3f}\n")

    with open(os.path.join(out_dir, "macros.tcl"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the synthesized netlist\n")
        for inst, x, y, orientation in placements:
            handle.write(f"place_macro -macro_name {{{inst.getName()}}} "
                         f"-location {{{x:.3f} {y:.3f}}} -orientation {orientation}\n")

    # The strip takes port flops, their buffers and delay cells at 55% at most.
    with open(os.path.join(out_dir, "strip.tcl"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the synthesized netlist\n")
        handle.write(f"set strip [odb::dbBlockage_create [ord::get_db_block] "
                     f"{round(core_left * dbu)} {round(core_bottom * dbu)} "
                     f"{round((core_left + core_width) * dbu)} {round((core_bottom + strip_height) * dbu)}]\n")
        handle.write(f"$strip setMaxDensity {STRIP_DENSITY}\n")

    with open(os.path.join(out_dir, "pins.tcl"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the synthesized netlist\n")
        for name, layer, x, y in pins:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{PIN_WIDTH[layer]} {PIN_DEPTH}}} -force_to_die_boundary\n")

    total = standard + macros
    print(f"floorplan: {block.getInsts().__len__()} instances, {flops} flops counted as scan flops")
    print(f"floorplan: standard cells {standard:.1f} um2, macros {macros:.1f} um2, total {total:.1f} um2")
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um (ratio {die_width / die_height:.4f}), "
          f"core {core_width:.3f} x {core_height:.3f} um, {100 * total / (core_width * core_height):.1f}% "
          f"before taps")
    print(f"floorplan: {len(strip_flops)} port flops, {strip_flop_area:.1f} um2, strip {strip_height:.2f} um")
    print(f"floorplan: SRAM band from y {layout['band_bottom']:.3f}, channels "
          f"{', '.join(f'{width:.2f}' for width in layout['channels'])} um, bank gap {layout['bank_gap']:.2f} um, "
          f"trunk {layout['trunk'][0]:.2f} to {layout['trunk'][1]:.2f} um")
    print(f"floorplan: {len(pins)} pins, south pitch {south_pitch:.3f} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python floorplan.py NETLIST.odb OUT_DIR")
    main(sys.argv[1], sys.argv[2])
