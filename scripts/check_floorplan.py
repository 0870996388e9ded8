#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Floorplan and scan targets on the placed design
# ==============================================================================

import glob
import os
import re
import sys
import tempfile

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 8.0
STRIP_DENSITY = 55.0
ALLOWED_ORIENTATIONS = {"N", "FN", "FS", "S"}
SRAM_MASTERS = {"fakeram_256x128", "fakeram7_256x32"}
ALLOWED_LAYERS = {"M5", "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
NORTH_PREFIXES = ("tod_", "ring_", "rst_", "scan_", "test_mode", "core_clk", "half_clk")
SOUTH_PREFIXES = ("rx_", "tx_", "result_")


def read_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM_LEF, "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def odb_to_def(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    handle, def_path = tempfile.mkstemp(suffix=".def")
    os.close(handle)
    odb.write_def(database.getChip().getBlock(), def_path)
    return def_path


def parse_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orientation))

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
            if name and layer and place:
                pins.append((name.group(1), layer.group(1), float(place.group(2)) / units, float(place.group(3)) / units))

    blockages = re.findall(r"- PLACEMENT\s+(?:\+\s+PARTIAL\s+(\S+))?\s*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    return die, rows, components, pins, blockages, units


def check(path, config_path):
    failures = []
    def_path = odb_to_def(path) if path.endswith(".odb") else path
    die, rows, components, pins, blockages, units = parse_def(def_path)
    sizes = read_sizes()

    core_bottom = min(row[1] for row in rows)
    core_top = max(row[1] for row in rows) + 0.27
    core_left = min(row[0] for row in rows)
    core_right = max(row[0] + row[2] for row in rows)
    core_area = (core_top - core_bottom) * (core_right - core_left)

    # Utilization
    cell_area = 0.0
    for name, master, x, y, orientation in components:
        if master in sizes and not master.startswith("FILLER"):
            cell_area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * cell_area / core_area
    print(f"utilization {utilization:.1f}% of {core_area:.0f} um2 core, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1f}% is not near {TARGET_UTILIZATION}%")

    # Outline
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    if abs(ratio - 1.6) > 0.02:
        failures.append(f"outline ratio {ratio:.3f} is not 1.6")

    # Macros
    macros = [component for component in components if component[1] in SRAM_MASTERS]
    if len(macros) != 12:
        failures.append(f"{len(macros)} SRAM macros found, 12 expected")
    for name, master, x, y, orientation in macros:
        if orientation not in ALLOWED_ORIENTATIONS:
            failures.append(f"{name} has orientation {orientation}")
        width, height = sizes[master]
        if orientation in {"W", "E", "FW", "FE"}:
            width, height = height, width
        top = y + height
        if master == "fakeram_256x128" and abs(top - core_top) > 0.3:
            failures.append(f"{name} top {top:.3f} is not at the north core edge {core_top:.3f}")
        if round(x * 1000) % 1 or round(y * 1000) % 1:
            failures.append(f"{name} is off the manufacturing grid")

    # Keep-out over the port strip
    strip = [blockage for blockage in blockages
             if blockage[0] and float(blockage[0]) <= STRIP_DENSITY and float(blockage[2]) / units <= core_bottom + 0.5]
    if not strip:
        failures.append("no partial placement blockage of at most 55% over the port strip")

    # Pins
    middle = (die[1] + die[3]) / 2.0
    for name, layer, x, y in pins:
        if layer not in ALLOWED_LAYERS:
            failures.append(f"pin {name} on {layer}")
        if name.startswith(SOUTH_PREFIXES) and y > middle:
            failures.append(f"pin {name} is not on the south edge")
        if name.startswith(NORTH_PREFIXES) and y < middle:
            failures.append(f"pin {name} is not on the north edge")

    # Routing layers
    config = open(config_path).read()
    match = re.search(r"MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config)
    if not match or LAYER_ORDER.index(match.group(1)) > LAYER_ORDER.index("M7"):
        failures.append("MAX_ROUTING_LAYER is not M7 or lower")

    # Scan flops
    plain = [component[0] for component in components if component[1].startswith("DFFHQN")]
    scan = [component[0] for component in components if component[1].startswith("SDFH")]
    print(f"scan flops {len(scan)}, plain flops {len(plain)}")
    if plain:
        failures.append(f"{len(plain)} flops not swapped to scan flops, first {plain[0]}")
    if not scan:
        failures.append("no scan flops")

    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("-")]
    config_path = arguments[1] if len(arguments) > 1 else os.path.join(REPO, "flow", "config.mk")
    sys.exit(check(arguments[0], config_path))
