#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# func_scan_in.py : read the folded netlists of func_scan_in.sh
# ----------------------------------------------------------------------------
# Arguments: the folded tile netlist and the folded top netlist (Yosys JSON,
# scan_enable and test_mode tied to 0). The tile passes when no cell reads
# any bit of its scan_in port. The top passes when every cell that reads a
# bit of its scan_in port is a tile instance reading it on its own scan_in
# pin, and every tile instance has 0 on its scan_enable and test_mode pins.
# Anything else, or a file that does not parse as expected, fails.

import json
import sys

TILE_SCAN_IN_BITS = 2
TOP_SCAN_IN_BITS = 16
TILES = 8


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if top not in modules:
        raise SystemExit(f"FUNC SCAN_IN FAIL: {path} has no module {top}")
    return modules[top]


def port_bits(module, name, width):
    port = module.get("ports", {}).get(name)
    if port is None or port["direction"] != "input" or len(port["bits"]) != width:
        raise SystemExit(f"FUNC SCAN_IN FAIL: no {width}-bit input port {name}")
    return port["bits"]


def readers(module, bits):
    # (cell, type, pin) for every input pin of a cell on one of the bits
    wanted = {bit for bit in bits if not isinstance(bit, str)}
    found = []
    for cell_name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions", {})
        for pin, connected in cell["connections"].items():
            if directions.get(pin, "input") == "output":
                continue
            if any(bit in wanted for bit in connected if not isinstance(bit, str)):
                found.append((cell_name, cell["type"], pin))
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: func_scan_in.py TILE_JSON TOP_JSON")
    failures = []

    # 1. kitale_tile
    tile = load(sys.argv[1], "kitale_tile")
    tile_bits = port_bits(tile, "scan_in", TILE_SCAN_IN_BITS)
    tile_readers = readers(tile, tile_bits)
    for cell_name, cell_type, pin in tile_readers[:20]:
        failures.append(f"kitale_tile: {cell_name} ({cell_type}) still reads scan_in on {pin}")
    print(f"kitale_tile: {len(tile['cells'])} cells after folding, "
          f"{len(tile_readers)} read scan_in")

    # 2. kitale_ice
    top = load(sys.argv[2], "kitale_ice")
    top_bits = port_bits(top, "scan_in", TOP_SCAN_IN_BITS)
    top_readers = readers(top, top_bits)
    tile_pins = 0
    for cell_name, cell_type, pin in top_readers:
        if cell_type == "kitale_tile" and pin == "scan_in":
            tile_pins += 1
        else:
            failures.append(f"kitale_ice: {cell_name} ({cell_type}) reads scan_in on {pin}")
    tiles = {name: cell for name, cell in top.get("cells", {}).items() if cell["type"] == "kitale_tile"}
    if len(tiles) != TILES:
        failures.append(f"kitale_ice: {len(tiles)} tile instances, expected {TILES}")
    for name, cell in sorted(tiles.items()):
        for pin in ("scan_enable", "test_mode"):
            value = cell["connections"].get(pin)
            if value != ["0"]:
                failures.append(f"kitale_ice: {name}.{pin} is {value}, not 0")
    print(f"kitale_ice: {len(top['cells'])} cells after folding, {len(top_readers)} read scan_in, "
          f"{tile_pins} of them tile scan_in pins; scan_enable and test_mode checked on "
          f"{len(tiles)} tiles")

    for line in failures:
        print(line)
    if failures:
        print(f"FUNC SCAN_IN FAIL: {len(failures)} findings")
        return 1
    print("FUNC SCAN_IN PASS: with scan_enable and test_mode at 0, no register of either level "
          "reads scan_in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
