#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff.py : hand-off folder and manifest of both levels
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "scan_shift")
TIMINGS = ("early", "late")
MODEL_FILES = ("kitale_model.py", "test_model.py", "gen_cases.py")


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Commit
# ----------------------------------------------------------------------------

def clean_commit():
    changes = git("status", "--porcelain", "--untracked-files=all", "--", ".", ":(exclude)build")
    if changes.strip():
        fail("the tree has changes outside build/, so no commit describes the hand-off\n" + changes[:2000])
    return git("rev-parse", "HEAD").strip()


# ----------------------------------------------------------------------------
# Runs table
# ----------------------------------------------------------------------------

# The table is a simple reStructuredText table, so its rulers give the
# column spans.
def run_row(run, level):
    lines = open("runs/runs.rst").read().splitlines()
    rulers = [number for number, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rulers) < 3:
        fail("runs/runs.rst holds no table of runs")
    spans = [match.span() for match in re.finditer(r"=+", lines[rulers[0]])]
    for line in lines[rulers[1] + 1:rulers[2]]:
        cells = [line[begin:end if index < len(spans) - 1 else None].strip()
                 for index, (begin, end) in enumerate(spans)]
        if cells[0] == run:
            if cells[2] != level:
                fail(f"run {run} is of {cells[2]} in the runs table, not of {level}")
            if "GDS" not in cells[3]:
                fail(f"run {run} reached {cells[3]} in the runs table, not GDS")
            return {"commit": cells[1], "stage": cells[3]}
    fail(f"run {run} is not in the runs table")


# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# Each row: view, corner or mode, name in the hand-off folder, source.
def level_views(level, build):
    views = [("layout", "-", f"{level}/{level}.gds", f"{build}/6_final.gds"),
             ("abstract", "-", f"{level}/{level}.lef", f"{build}/{level}.lef"),
             ("netlist", "-", f"{level}/{level}.v", f"{build}/6_final.v")]
    for corner in CORNERS:
        views.append(("liberty", corner, f"{level}/{level}_{corner}.lib", f"{build}/{level}_{corner}.lib"))
    if level == "kitale_ice":
        for corner in CORNERS:
            for timing in TIMINGS:
                views.append((f"liberty {timing}", corner, f"{level}/{level}_{corner}_{timing}.lib",
                              f"{build}/{level}_{corner}_{timing}.lib"))
    for corner in CORNERS:
        views.append(("spef", corner, f"{level}/{level}.spef", f"{build}/6_final.spef"))
    for mode in MODES:
        views.append(("sdc", mode, f"{level}/{mode}.sdc", f"constraints/{level}/{mode}.sdc"))
    return views


# The netlist, the SPEF and the views are written from the final database
# in the finish stage or after it, so an older one belongs to another run.
def check_ages(level, build):
    database = f"{build}/6_final.odb"
    if not os.path.isfile(database):
        fail(f"{database} is missing")
    names = ["6_final.v", "6_final.spef", f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]
    if level == "kitale_ice":
        names += [f"{level}_{corner}_{timing}.lib" for corner in CORNERS for timing in TIMINGS]
    for name in names:
        path = f"{build}/{name}"
        if os.path.getmtime(path) < os.path.getmtime(database):
            fail(f"{path} is older than {database}, so it was not written from it")


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

def read_report(path, level):
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}")
    report = json.load(open(path))
    if report.get("name") != level or "inputs" not in report:
        fail(f"{path} is not a sign-off report of {level}")
    return report


# Every hand-off file that a sign-off run read must be that very file, and
# some must have been read at all: each level's GDS by its own run, and the
# tile's abstract and Liberty by the top's run, whose flow read them too.
def check_report(report, path, sums, required):
    inputs = {os.path.normpath(name): digest for name, digest in report["inputs"].items()}
    for source, digest in sums.items():
        if source in inputs and inputs[source] != digest:
            fail(f"{source} differs from the file that the sign-off run of {path} read")
    for source in required:
        if os.path.normpath(source) not in inputs:
            fail(f"the sign-off run of {path} did not read {source}")
    matched = sum(1 for source in sums if source in inputs)
    return matched


# ----------------------------------------------------------------------------
# RC corners
# ----------------------------------------------------------------------------

# The flow extracts once with model 0 of the kit's rules. A kit with more
# than one model would need an extraction per corner.
def rc_models(rules):
    if not os.path.isfile(rules):
        fail(f"no extraction rules at {rules}")
    count = sum(1 for line in open(rules) if re.match(r"DensityModel\s+\d+\s*$", line))
    if count != 1:
        fail(f"{rules} holds {count} RC models, so one SPEF cannot serve every corner")
    return count


# ----------------------------------------------------------------------------
# Folder and manifest
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Collect and list the hand-off views of kitale_tile and kitale_ice.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-build", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--rc-rules", required=True)
    options = parser.parse_args()

    commit = clean_commit()
    levels = [("kitale_tile", os.path.normpath(options.tile_build), options.tile_run, options.tile_report),
              ("kitale_ice", os.path.normpath(options.top_build), options.top_run, options.top_report)]
    rc_models(options.rc_rules)

    rows = []
    runs = {}
    for level, build, run, _ in levels:
        runs[level] = (run, run_row(run, level))
        for view, corner, name, source in level_views(level, build):
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                fail(f"{source} is missing or empty")
            rows.append({"level": level, "view": view, "corner": corner, "name": name,
                         "source": os.path.normpath(source), "run": run})
        check_ages(level, build)

    rows.append({"level": "kitale_tile", "view": "placement", "corner": "-",
                 "name": "kitale_tile/slice_place.tcl", "source": "flow/kitale_tile/slice_place.tcl", "run": "-"})
    for name in MODEL_FILES:
        rows.append({"level": "-", "view": "model", "corner": "-",
                     "name": f"model/{name}", "source": f"model/{name}", "run": "-"})

    sums = {}
    for row in rows:
        if row["source"] not in sums:
            sums[row["source"]] = sha256(row["source"])
        row["sha256"] = sums[row["source"]]
        row["bytes"] = os.path.getsize(row["source"])

    # Sign-off
    tile_build, top_build = levels[0][1], levels[1][1]
    signoff = []
    for level, build, _, path in levels:
        report = read_report(path, level)
        required = [f"{build}/6_final.gds"]
        if level == "kitale_ice":
            required += [f"{tile_build}/kitale_tile.lef"] + [f"{tile_build}/kitale_tile_{c}.lib" for c in CORNERS]
            required += [f"{top_build}/6_final.odb"]
            sums[f"{top_build}/6_final.odb"] = sha256(f"{top_build}/6_final.odb")
        matched = check_report(report, path, sums, required)
        signoff.append((level, path, report.get("verdict", "none"), report.get("version", "unknown"), matched))
    sums.pop(f"{top_build}/6_final.odb", None)

    # Files from a build folder are linked, so the hand-off holds the files
    # that the flow and sign-off read. Files of the tree are copied.
    shutil.rmtree(options.out, ignore_errors=True)
    for row in rows:
        target = os.path.join(options.out, row["name"])
        if os.path.lexists(target):
            continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if row["source"].startswith((tile_build + "/", top_build + "/")):
            os.symlink(os.path.relpath(os.path.realpath(row["source"]), os.path.realpath(os.path.dirname(target))),
                       target)
        else:
            shutil.copyfile(row["source"], target)
    shutil.copyfile("flow/common/handoff_readme.txt", os.path.join(options.out, "README"))

    with open(os.path.join(options.out, "SHA256SUMS"), "w") as stream:
        listed = set()
        for row in rows:
            if row["name"] not in listed:
                listed.add(row["name"])
                stream.write(f"{row['sha256']}  {row['name']}\n")

    # Manifest
    lines = ["Kitale-ICE hand-off", "",
             f"commit     {commit}",
             f"written    {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}"]
    for level, (run, row) in runs.items():
        lines.append(f"run        {level:12} {run:5} commit {row['commit']} in the runs table, {row['stage']}")
    for level, path, verdict, version, matched in signoff:
        lines.append(f"sign-off   {level:12} SIGNOFF {verdict} in {path} (signoff {version}), "
                     f"{matched} of its inputs are hand-off files or their database, every one the same")
    lines += [f"rc         the kit's extraction rules ({os.path.basename(options.rc_rules)}) hold one RC model, "
              "so each level has one SPEF, listed for the slow, typical and fast corners",
              "",
              "Each row gives the view, its corner or mode, the file in this folder, its size in bytes, its",
              "SHA-256, the run it belongs to, and the file that it links to or was copied from at the commit",
              "above.",
              ""]
    header = ("level", "view", "corner", "file", "bytes", "sha256", "run", "source")
    table = [header] + [(r["level"], r["view"], r["corner"], r["name"], str(r["bytes"]), r["sha256"], r["run"],
                         r["source"]) for r in rows]
    widths = [max(len(entry[column]) for entry in table) for column in range(len(header))]
    for entry in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(entry, widths)).rstrip())
    lines += ["",
              "commands   slice placement  make tile-slices, in a checkout of the commit above",
              "           slice check      make tile-check-routed",
              "           model test       python3 model/test_model.py",
              "           model cases      python3 model/gen_cases.py --out cases",
              ""]
    with open(os.path.join(options.out, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines))

    print("\n".join(lines))


if __name__ == "__main__":
    main()
