#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : reads back every view of a hand-off folder
# ----------------------------------------------------------------------------

import glob
import hashlib
import os
import re
import subprocess
import sys
import tempfile

LEVELS = ("kitale_tile", "kitale_ice")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SUPPLIES = {"VDD", "VSS"}
HERE = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"VIEWS {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


# ----------------------------------------------------------------------------
# Checksums
# ----------------------------------------------------------------------------

def check_sums(folder):
    path = os.path.join(folder, "SHA256SUMS")
    if not os.path.isfile(path):
        record("checksums", False, "no SHA256SUMS")
        return
    wrong = []
    count = 0
    for line in open(path):
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
        if not match:
            wrong.append(f"unreadable line {line.strip()!r}")
            continue
        count += 1
        file = os.path.join(folder, match.group(2))
        if not os.path.isfile(file):
            wrong.append(f"{match.group(2)} missing")
            continue
        digest = hashlib.sha256()
        with open(file, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != match.group(1):
            wrong.append(f"{match.group(2)} differs")
    record("checksums", count > 0 and not wrong, "; ".join(wrong) or f"{count} files match")


# ----------------------------------------------------------------------------
# Layout and abstract in KLayout
# ----------------------------------------------------------------------------

def lef_view(db, path, level):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(level)
    if cell is None:
        raise ValueError(f"no macro {level} in {path}")
    pins = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".LABEL"):
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    pins.add(shape.text_string)
    return cell.dbbox(), pins


def check_layout(folder, level, outlines, pin_sets):
    try:
        import klayout.db as db
    except ImportError as error:
        record(f"{level} layout", False, f"KLayout's Python module is missing ({error})")
        return
    lef = os.path.join(folder, level, f"{level}.lef")
    gds = os.path.join(folder, level, f"{level}.gds")
    try:
        outline, pins = lef_view(db, lef, level)
    except Exception as error:
        record(f"{level} lef", False, str(error))
        return
    outlines[level] = outline
    pin_sets[f"{level} lef"] = pins - SUPPLIES
    missing = SUPPLIES - pins
    record(f"{level} lef", not missing and len(pins) > len(SUPPLIES),
           f"macro {level} {outline.width():.3f} x {outline.height():.3f} um, {len(pins)} pins"
           + (f", no {' '.join(sorted(missing))} pin" if missing else ""))

    try:
        layout = db.Layout()
        layout.read(gds)
    except Exception as error:
        record(f"{level} gds", False, str(error))
        return
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [level]:
        problems.append(f"top cells {tops}")
    else:
        top = layout.top_cells()[0]
        if top.is_empty() or top.dbbox() != outline:
            problems.append(f"extent {top.dbbox()} against the abstract's {outline}")
    tile = layout.cell("kitale_tile")
    if level == "kitale_ice":
        if tile is None or tile.is_empty():
            problems.append("no layout of kitale_tile inside")
        elif "kitale_tile" in outlines and tile.dbbox() != outlines["kitale_tile"]:
            problems.append(f"kitale_tile extent {tile.dbbox()} against its abstract's {outlines['kitale_tile']}")
    detail = f"top cell {tops[0] if tops else 'none'}, {layout.cells()} cells"
    record(f"{level} gds", not problems, "; ".join(problems) or detail)


# ----------------------------------------------------------------------------
# Timing models in OpenSTA
# ----------------------------------------------------------------------------

def sta(script, environment):
    command = ["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", os.path.join(HERE, script)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True,
                                timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 1, str(error)
    return result.returncode, result.stdout + result.stderr


def liberty_figures(path):
    text = open(path).read()
    figures = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-0-9.]+)", text)
        figures[key] = float(match.group(1)) if match else None
    arcs = []
    clock_tree = []
    for block in text.split("timing()")[1:]:
        match = re.search(r"timing_type\s*:\s*(\w+)", block)
        values = re.search(r"cell_rise\([^)]*\)\s*\{[^}]*?values\(([^)]*)\)", block)
        if not match or not values:
            continue
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", values.group(1))]
        if match.group(1) == "rising_edge":
            arcs.append(max(numbers))
        elif match.group(1) == "min_clock_tree_path":
            clock_tree.append(max(numbers))
    figures["clock_to_output"] = max(arcs) if arcs else None
    figures["clock_tree"] = max(clock_tree) if clock_tree else None
    return figures


def kit_conditions(code):
    found = glob.glob(os.path.join(KIT, "lib", "NLDM", f"asap7sc7p5t_SEQ_LVT_{code}_nldm_*.lib"))
    if not found:
        return None
    return liberty_figures(found[0])


def check_liberty(folder, level, scratch, pin_sets):
    figures = {}
    for corner, code in CORNERS.items():
        name = f"{level} liberty {corner}"
        path = os.path.join(folder, level, f"{level}_{corner}.lib")
        pins = os.path.join(scratch, f"{level}_{corner}.pins")
        status, output = sta("liberty.tcl", {"VIEW_LEVEL": level, "VIEW_LIBRARY": f"{level}_{corner}",
                                             "VIEW_LIBERTY": path, "VIEW_PINS": pins})
        line = re.search(r"^VIEWS liberty .*$", output, re.M)
        if status != 0 or not line:
            record(name, False, (re.findall(r"^(?:VIEWS error|Warning|Error).*$", output, re.M) or
                                 [f"sta exited with {status}"])[0])
            continue
        pin_sets[name] = set(open(pins).read().split()) - SUPPLIES
        own = liberty_figures(path)
        kit = kit_conditions(code)
        problems = []
        if kit is None:
            problems.append(f"no kit library at {code}")
        elif (own["nom_voltage"], own["nom_temperature"]) != (kit["nom_voltage"], kit["nom_temperature"]):
            problems.append(f"{own['nom_voltage']} V, {own['nom_temperature']} C against the kit's "
                            f"{kit['nom_voltage']} V, {kit['nom_temperature']} C at {code}")
        if own["clock_to_output"] is None or own["clock_tree"] is None:
            problems.append("no clock-to-output or clock tree arc")
        figures[corner] = own
        record(name, not problems, "; ".join(problems) or
               f"{line.group(0)[14:]}, {own['nom_voltage']} V, {own['nom_temperature']:g} C, "
               f"clock tree {own['clock_tree']:.1f} ps, clock-to-output up to {own['clock_to_output']:.1f} ps")

    # The top's early and late models for chip-level timing
    if level == "kitale_ice":
        for corner in CORNERS:
            for timing in ("early", "late"):
                name = f"{level} liberty {corner} {timing}"
                path = os.path.join(folder, level, f"{level}_{corner}_{timing}.lib")
                pins = os.path.join(scratch, f"{level}_{corner}_{timing}.pins")
                status, output = sta("liberty.tcl", {"VIEW_LEVEL": level, "VIEW_LIBRARY": f"{level}_{corner}_{timing}",
                                                     "VIEW_LIBERTY": path, "VIEW_PINS": pins})
                line = re.search(r"^VIEWS liberty .*$", output, re.M)
                if status != 0 or not line:
                    record(name, False, (re.findall(r"^(?:VIEWS error|Warning|Error).*$", output, re.M) or
                                         [f"sta exited with {status}"])[0])
                    continue
                pin_sets[name] = set(open(pins).read().split()) - SUPPLIES
                record(name, True, line.group(0)[14:])

    # A model written with several corners loaded carries the slow corner's
    # clock-to-output at every corner.
    if len(figures) == len(CORNERS) and all(f["clock_tree"] and f["clock_to_output"] for f in figures.values()):
        ordered = all(figures["slow"][key] > figures["typical"][key] > figures["fast"][key]
                      for key in ("clock_tree", "clock_to_output"))
        record(f"{level} liberty corners", ordered,
               " > ".join(f"{figures[corner]['clock_to_output']:.1f}" for corner in CORNERS)
               + " ps clock-to-output, slow to fast")
    else:
        record(f"{level} liberty corners", False, "not every corner could be read")


# ----------------------------------------------------------------------------
# Netlist and parasitics in OpenSTA
# ----------------------------------------------------------------------------

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def netlist_libraries(netlist, folder):
    text = open(netlist).read()
    tags = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", text)))
    libraries = []
    for tag in tags:
        if tag not in FLAVOURS:
            raise ValueError(f"cells of an unknown flavour _{tag}")
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(KIT, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{FLAVOURS[tag]}_TT_nldm_*.lib*")))
            if not found:
                raise ValueError(f"no kit library {group} {FLAVOURS[tag]} at TT")
            libraries.append(found[0])
    if "fakeram_256x128" in text:
        libraries.append(os.path.join(KIT, "lib", "NLDM", "fakeram_256x128.lib"))
    if re.search(r"^\s*kitale_tile\s+\S+\s*\(", text, re.M):
        libraries.append(os.path.join(folder, "kitale_tile", "kitale_tile_typical.lib"))
    return libraries


def check_netlist(folder, level, scratch, pin_sets):
    netlist = os.path.join(folder, level, f"{level}.v")
    spef = os.path.join(folder, level, f"{level}.spef")
    ports = os.path.join(scratch, f"{level}.ports")
    try:
        libraries = netlist_libraries(netlist, folder)
    except (OSError, ValueError) as error:
        record(f"{level} netlist", False, str(error))
        return
    status, output = sta("netlist.tcl", {"VIEW_LEVEL": level, "VIEW_NETLIST": netlist, "VIEW_SPEF": spef,
                                         "VIEW_PORTS": ports, "VIEW_LIBS": " ".join(libraries)})
    linked = re.search(r"^VIEWS linked \S+ cells (\d+) scan_flops (\d+) scan_ports (\d+)$", output, re.M)
    if status != 0 or not linked:
        record(f"{level} netlist", False, (re.findall(r"^(?:VIEWS error|Warning|Error).*$", output, re.M) or
                                           [f"sta exited with {status}"])[0])
        return
    cells, flops, scan_ports = (int(group) for group in linked.groups())
    record(f"{level} netlist", flops > 0 and scan_ports > 0,
           f"linked, {cells} cells, {flops} scan flops, {scan_ports} scan ports")
    pin_sets[f"{level} netlist"] = set(open(ports).read().split())

    mismatches = re.search(r"^VIEWS spef mismatches (\d+)$", output, re.M)
    annotation = re.search(r"^VIEWS spef unannotated (\d+) partial (\d+)$", output, re.M)
    if not mismatches or not annotation:
        record(f"{level} spef", False, "no result from the SPEF reader")
        return
    counts = [int(mismatches.group(1)), int(annotation.group(1)), int(annotation.group(2))]
    shown = re.findall(r"^Warning.*$", output, re.M)[:3]
    record(f"{level} spef", counts == [0, 0, 0],
           f"{counts[0]} unmatched names, {counts[1]} loaded drivers without parasitics, "
           f"{counts[2]} partly annotated" + ("; " + " | ".join(shown) if shown else ""))


# ----------------------------------------------------------------------------
# Interface
# ----------------------------------------------------------------------------

def check_interface(level, pin_sets):
    reference = pin_sets.get(f"{level} netlist")
    views = {name: pins for name, pins in pin_sets.items() if name.startswith(level + " ") and "netlist" not in name}
    expected = 1 + len(CORNERS) * (3 if level == "kitale_ice" else 1)
    if reference is None or len(views) != expected:
        record(f"{level} pins", False, "not every view could be read")
        return
    problems = []
    for name, pins in sorted(views.items()):
        if pins != reference:
            extra = sorted(pins - reference)[:3]
            lacking = sorted(reference - pins)[:3]
            problems.append(f"{name} differs (adds {extra}, lacks {lacking})")
    record(f"{level} pins", not problems,
           "; ".join(problems) or f"{len(reference)} signal pins alike in netlist, abstract and every model")


def main():
    if len(sys.argv) != 2 or not os.path.isdir(sys.argv[1]):
        print("usage: check_views.py HANDOFF_FOLDER")
        sys.exit(2)
    folder = sys.argv[1]
    check_sums(folder)
    outlines = {}
    pin_sets = {}
    with tempfile.TemporaryDirectory() as scratch:
        for level in LEVELS:
            check_layout(folder, level, outlines, pin_sets)
            check_liberty(folder, level, scratch, pin_sets)
            check_netlist(folder, level, scratch, pin_sets)
            check_interface(level, pin_sets)
    failed = results.count(False)
    print(f"VIEWS: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
