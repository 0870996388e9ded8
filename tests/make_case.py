# ==============================================================================
# make_case.py  Writes the small floorplan DEF used by the tests
# ==============================================================================

import sys

UNITS = 1000


def write_case(path, rotated=None):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN skinkor_oam ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 270000 168750 ) ;"]

    # Rows of the core
    row_count = 617
    for index in range(row_count):
        y = 1080 + 270 * index
        orientation = "FS" if index % 2 else "N"
        lines.append(f"ROW ROW_{index} asap7sc7p5t 1080 {y} {orientation} DO 4960 BY 1 STEP 54 0 ;")
    core_top = 1080 + 270 * row_count

    # Macros flush with the north core edge
    components = []
    x = 10000
    for index in range(8):
        orientation = "S" if index % 2 == 0 else "FS"
        name = f"u_bank{index // 2}/u_sram_{'ab'[index % 2]}/u_macro"
        components.append((name, "fakeram_256x128", x, core_top - 84000, orientation))
        x += 16720 + (16200 if index % 2 == 0 else 12000)
    for index in range(4):
        name = f"u_bank{index}/u_scheduler/u_sram_c/u_macro"
        components.append((name, "fakeram7_256x32", 100000 + 20000 * (index // 2), core_top - 42000 * (1 + index % 2), "S"))
    components.append(("u_port/state_reg", "SDFHx1_ASAP7_75t_R", 5000, 1080, "N"))

    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orientation in components:
        if name == rotated:
            orientation = "W"
        status = "FIRM" if master.startswith("fake") else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")

    # Pins on their edges
    pins = [("rx_in_block[0]", "M5", 2100, 0), ("rx_out_block[0]", "M7", 2200, 0),
            ("result_valid", "M5", 267000, 0), ("core_clk", "M5", 135000, 168750),
            ("tod_valid", "M7", 100000, 168750)]
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 0 ) ( 12 300 ) + FIXED ( {x} {y} ) N ;")
    lines.append("END PINS")

    lines.append("BLOCKAGES 1 ;")
    lines.append("    - PLACEMENT + PARTIAL 55 RECT ( 1080 1080 ) ( 268920 11080 ) ;")
    lines.append("END BLOCKAGES")
    lines.append("END DESIGN")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    write_case(sys.argv[1])
