#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_margins.py : kitale_ice timing views against their own session
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
CHECKS = {
    "hold_rising": "hold", "removal_rising": "hold",
    "setup_rising": "setup", "recovery_rising": "setup",
}


def fail(message):
    print(f"VIEW MARGINS FAIL: {message}", flush=True)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def groups(text):
    """Nested groups as (name, argument, attributes, children)."""
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;', text)
    root = ("library", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6).strip()
    if len(stack) != 1:
        fail("unbalanced braces in the Liberty file")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def lookup(loads, values, load):
    if len(loads) != len(values) or len(loads) < 2:
        fail("a delay table whose index and values do not match")
    upper = next((i for i, index in enumerate(loads) if index >= load), len(loads) - 1)
    upper = max(upper, 1)
    slope = (values[upper] - values[upper - 1]) / (loads[upper] - loads[upper - 1])
    return values[upper - 1] + slope * (load - loads[upper - 1])


def read_view(path):
    if not os.path.isfile(path):
        fail(f"no view {path}")
    root = groups(open(path).read())
    cells = [child for child in root[3][0][3] if child[0] == "cell"] if root[3] else []
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, expected one")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append((child, child[2]))
        elif child[0] == "bus":
            pins += [(pin, {**child[2], **pin[2]}) for pin in child[3] if pin[0] == "pin"]
    ports = {}
    for pin, attributes in pins:
        name = pin[1]
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            clock = timing[2].get("related_pin", "")
            tables = {child[0]: child for child in timing[3]}
            if kind in CHECKS:
                entry = ports.setdefault(name, {"direction": "input", "clock": clock})
                found = [edge for edge in ("rise", "fall") if f"{edge}_constraint" in tables]
                if not found:
                    fail(f"{path}: {name} {kind} has no constraint")
                for edge in found:
                    table = tables[f"{edge}_constraint"]
                    if "index_1" in table[2]:
                        fail(f"{path}: {name} {kind} has a {edge}_constraint table, not a scalar")
                    value = numbers(table[2]["values"])[0]
                    key = (CHECKS[kind], edge)
                    entry[key] = max(entry.get(key, value), value)
            elif kind == "rising_edge" and attributes.get("direction") == "output":
                # A timer looks the table up at the pin's own capacitance plus
                # the load, and the session is loaded with the first index.
                entry = ports.setdefault(name, {"direction": "output", "clock": clock})
                if "capacitance" not in attributes:
                    fail(f"{path}: {name} has no capacitance")
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None or "index_1" not in table[2]:
                        fail(f"{path}: {name} has no cell_{edge} table")
                    loads = numbers(table[2]["index_1"])
                    entry["load"] = loads[0]
                    entry[("delay", edge)] = lookup(loads, numbers(table[2]["values"]),
                                                    loads[0] + float(attributes["capacitance"]))
    if not ports:
        fail(f"{path} holds no clocked port")
    return ports


# ----------------------------------------------------------------------------
# Session figures
# ----------------------------------------------------------------------------

def start(corner, ports, out, build):
    request = os.path.join(out, f"request_{corner}.txt")
    result = os.path.join(out, f"session_{corner}.txt")
    log = os.path.join(out, f"session_{corner}.log")
    with open(request, "w") as stream:
        for name, entry in sorted(ports.items()):
            stream.write(f"{{{name}}} {entry['direction']} {entry['clock']} {entry.get('load', 0)}\n")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, VIEW_CORNER=corner, VIEW_REQUEST=request, VIEW_RESULT=result,
                       TOP_BUILD_DIR=build)
    stream = open(log, "w")
    session = subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "2", "tests/handoff/view_margins.tcl"],
                               stdout=stream, stderr=subprocess.STDOUT, env=environment)
    return session, result, log


def finish(corner, session, result, log):
    try:
        code = session.wait(timeout=3600)
    except subprocess.TimeoutExpired:
        session.kill()
        fail(f"{corner} session timed out, see {log}")
    if code != 0 or not os.path.isfile(result):
        fail(f"{corner} session exited with {code}, see {log}")
    figures = {"ocv": {}, "none": {}, "clock": {}}
    for line in open(result):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "clock":
            figures["clock"][fields[1]] = float(fields[2])
            continue
        if len(fields) == 4 and fields[3] == "none" and fields[0] in figures:
            continue
        if len(fields) != 7 or fields[0] not in ("ocv", "none"):
            fail(f"{corner}: unreadable session line {line.strip()!r}")
        figures[fields[0]][(fields[1], fields[2])] = {fields[3]: float(fields[4]), fields[5]: float(fields[6])}
    if set(figures["clock"]) != {"core_clock", "ring_clock"}:
        fail(f"{corner}: the session names the clocks {sorted(figures['clock'])}")
    return figures


# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# A margin is how far the view is optimistic against the session: a later
# hold or earlier setup requirement, an earlier or later output arrival.
def margins(corner, ports, figures, report):
    classes = {"input hold": [], "input setup": [], "output early": [], "output late": []}
    signs = {"hold": 1, "setup": 1, "early": -1, "late": 1}
    for name, entry in sorted(ports.items()):
        for edge in ("rise", "fall"):
            if not any(key[1] == edge for key in entry if isinstance(key, tuple)):
                continue
            sessions = [figures[derate].get((name, edge)) for derate in ("ocv", "none")]
            if None in sessions:
                fail(f"{corner}: the session times no {edge} path for {name}, which the view holds")
            if entry["direction"] == "input":
                pairs = [(f"input {check}", check, entry[(check, edge)]) for check in ("hold", "setup")
                         if (check, edge) in entry]
            else:
                pairs = [(f"output {figure}", figure, entry[("delay", edge)]) for figure in ("early", "late")]
            for title, figure, model in pairs:
                ocv, none = (signs[figure] * (session[figure] - model) for session in sessions)
                classes[title].append((ocv, none, name, edge, sessions[0][figure], model))
    report.write(f"{corner}\n")
    for title, rows in classes.items():
        for ocv, none, name, edge, session, model in sorted(rows, reverse=True):
            report.write(f"  {title:13} {name:28} {edge:4} session {session:9.2f} view {model:9.2f} "
                         f"optimistic by {ocv:7.2f}, without the derate {none:7.2f}\n")
        if not rows:
            print(f"VIEW MARGINS {corner} {title}: no arcs", flush=True)
            continue
        ocv, none, name, edge, session, model = max(rows)
        spread = (min(row[1] for row in rows), max(row[1] for row in rows))
        print(f"VIEW MARGINS {corner} {title}: {len(rows)} arcs, view optimistic by up to {ocv:.1f} ps "
              f"({name} {edge}: session {session:.1f}, view {model:.1f}); without the derate "
              f"{spread[0]:.1f} to {spread[1]:.1f} ps", flush=True)


# ----------------------------------------------------------------------------
# Early and late views
# ----------------------------------------------------------------------------

# Each clocked arc of the tool's view moves to the session's figure with the
# derate where that is the more pessimistic: the checks in both views, the
# clock-to-output tables by a constant shift, to the early arrival in the
# early view and to the late arrival in the late view.
def targets(ports, figures, view):
    moves = {}
    for name, entry in ports.items():
        for edge in ("rise", "fall"):
            session = figures["ocv"].get((name, edge))
            if entry["direction"] == "input":
                for check in ("hold", "setup"):
                    if (check, edge) in entry:
                        moves[(name, check, edge)] = max(session[check], entry[(check, edge)]) - entry[(check, edge)]
            elif ("delay", edge) in entry:
                model = entry[("delay", edge)]
                arrival = min(session["early"], model) if view == "early" else max(session["late"], model)
                moves[(name, "delay", edge)] = arrival - model
    return moves


def write_view(source, target, corner, view, moves):
    text = open(source).read()
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|values\s*\(([^)]*)\)')
    stack = []
    timing_type = None
    pieces = []
    done = set()
    position = 0
    for token in pattern.finditer(text):
        if token.group(1):
            stack.append((token.group(1), token.group(2).strip().strip('"')))
            if token.group(1) == "timing":
                timing_type = None
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3) == "timing_type":
            timing_type = token.group(4).strip()
        elif token.group(5) is not None and len(stack) >= 3 and stack[-2][0] == "timing":
            table = stack[-1][0]
            pin = next((argument for group, argument in reversed(stack) if group == "pin"), None)
            kind = CHECKS.get(timing_type) if table.endswith("_constraint") else \
                "delay" if timing_type == "rising_edge" and table.startswith("cell_") else None
            if kind is None or pin is None:
                continue
            key = (pin, kind, table.split("_")[1] if kind == "delay" else table.split("_")[0])
            if key not in moves:
                fail(f"{source}: no session figure for {key}")
            shifted = ",".join(f"{value + moves[key]:.5f}" for value in numbers(token.group(5)))
            pieces.append(text[position:token.start(5)])
            pieces.append(f'"{shifted}"')
            position = token.end(5)
            done.add(key)
    pieces.append(text[position:])
    missed = set(moves) - done
    if missed:
        fail(f"{source}: {len(missed)} arcs not found, {sorted(missed)[0]} among them")
    text = "".join(pieces)
    text, count = re.subn(rf"library\s*\(\s*kitale_ice_{corner}\s*\)", f"library (kitale_ice_{corner}_{view})", text)
    if count != 1:
        fail(f"{source}: library kitale_ice_{corner} not found")
    with open(target, "w") as stream:
        stream.write(text)

    # The written view must hold every arc where it was put
    written = read_view(target)
    original = read_view(source)
    for (name, kind, edge), move in moves.items():
        key = ("delay", edge) if kind == "delay" else (kind, edge)
        if abs(written[name][key] - (original[name][key] + move)) > 0.01:
            fail(f"{target}: {name} {kind} {edge} is {written[name][key]:.2f}, "
                 f"not {original[name][key] + move:.2f}")
    largest = max(abs(move) for move in moves.values())
    print(f"VIEW MARGINS {corner} {view} view {target}: {sum(1 for m in moves.values() if m)} of "
          f"{len(moves)} arcs moved, by up to {largest:.1f} ps", flush=True)


# ----------------------------------------------------------------------------
# Read-back at chip level
# ----------------------------------------------------------------------------

def write_wrapper(view, path):
    ports = {}
    for pin, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', open(view).read()):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = ports.setdefault(name, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module kitale_ice_wrapper ({', '.join(ports)});"]
    for name, (direction, bits) in ports.items():
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{name};")
    lines.append(f"  kitale_ice u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Every arc of the early and late views, read by a timer with the block in
# a wrapper, must give the figure that the view was moved to.
def read_back(corner, ports, figures, folder, out, periods):
    expected = {}
    for view in ("early", "late"):
        for (name, kind, edge), move in targets(ports, figures, view).items():
            original = ports[name][("delay", edge) if kind == "delay" else (kind, edge)]
            if kind == "delay":
                expected[(name, edge, view)] = original + move
            elif view == "early" and kind == "hold":
                expected[(name, edge, "hold")] = -(original + move)
            elif view == "late" and kind == "setup":
                expected[(name, edge, "setup")] = periods[ports[name]["clock"]] - (original + move)
    wrapper = os.path.join(out, "wrapper.v")
    write_wrapper(os.path.join(folder, f"kitale_ice_{corner}_early.lib"), wrapper)
    result = os.path.join(out, f"readback_{corner}.txt")
    log = os.path.join(out, f"readback_{corner}.log")
    environment = dict(os.environ, VIEW_EARLY=os.path.join(folder, f"kitale_ice_{corner}_early.lib"),
                       VIEW_LATE=os.path.join(folder, f"kitale_ice_{corner}_late.lib"), VIEW_WRAPPER=wrapper,
                       VIEW_REQUEST=os.path.join(out, f"request_{corner}.txt"), VIEW_RESULT=result,
                       VIEW_CORE_PERIOD=str(periods["core_clock"]), VIEW_RING_PERIOD=str(periods["ring_clock"]))
    if os.path.exists(result):
        os.remove(result)
    with open(log, "w") as stream:
        code = subprocess.call(["sta", "-no_init", "-no_splash", "-exit", "tests/handoff/view_readback.tcl"],
                               stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=1800)
    if code != 0 or not os.path.isfile(result):
        fail(f"{corner} read-back exited with {code}, see {log}")
    found = {}
    for line in open(result):
        fields = line.split()
        if len(fields) != 6:
            fail(f"{corner}: unreadable read-back line {line.strip()!r}")
        for key, value in ((fields[2], fields[3]), (fields[4], fields[5])):
            if value != "none":
                found[(fields[0], fields[1], key)] = float(value)
    worst = 0.0
    for key, value in expected.items():
        if key not in found:
            fail(f"{corner}: the read-back times no {key[2]} path for {key[0]} {key[1]}")
        worst = max(worst, abs(found[key] - value))
    if worst > 0.05:
        fail(f"{corner}: the early and late views read back up to {worst:.2f} ps away from their figures")
    print(f"VIEW MARGINS {corner} read-back: {len(expected)} figures of the early and late views within "
          f"{worst:.2f} ps of the session", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/handoff/kitale_ice")
    parser.add_argument("--build", default="build/kitale_ice")
    parser.add_argument("--out", default="build/view_margins")
    parser.add_argument("--write", help="folder for the early and late views")
    parser.add_argument("corners", nargs="*", default=list(CORNERS))
    arguments = parser.parse_args()
    for corner in arguments.corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
    os.makedirs(arguments.out, exist_ok=True)

    # One session a corner, all at once
    views = {corner: read_view(os.path.join(arguments.views, f"kitale_ice_{corner}.lib"))
             for corner in arguments.corners}
    sessions = {corner: start(corner, views[corner], arguments.out, arguments.build)
                for corner in arguments.corners}
    with open(os.path.join(arguments.out, "margins.txt"), "w") as report:
        for corner in arguments.corners:
            figures = finish(corner, *sessions[corner])
            margins(corner, views[corner], figures, report)
            if arguments.write:
                for view in ("early", "late"):
                    moves = targets(views[corner], figures, view)
                    write_view(os.path.join(arguments.views, f"kitale_ice_{corner}.lib"),
                               os.path.join(arguments.write, f"kitale_ice_{corner}_{view}.lib"),
                               corner, view, moves)
                read_back(corner, views[corner], figures, arguments.write, arguments.out, figures["clock"])
    print("VIEW MARGINS done", flush=True)


if __name__ == "__main__":
    main()
