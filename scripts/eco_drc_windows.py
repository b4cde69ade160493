"""Which of the ECO's new cells lie in the windows that a sign-off run's DRC drew.

The sign-off's DRC runs its deck on a sample of the die's windows and writes
each window's clip as drc/windowN.gds. This script reads the cells that the
ECO added (the "# N added" lists of 6_route_changes.rpt and
6_eco_changes.rpt), their places in the ECO's 7_final.def, and the extent of
each clip's cell-outline layer (2/0), and prints which new cells fall inside
a drawn window. It judges no rule: it only says which new cells the sampled
deck looked at.

Usage: klayout -zz -rd results=ECO_RESULTS -rd run=SIGNOFF_RUN_FOLDER -r scripts/eco_drc_windows.py
(make eco-drc-windows), or with a Python that has the klayout module:
python3 scripts/eco_drc_windows.py ECO_RESULTS SIGNOFF_RUN_FOLDER. Exits 1 when a report, the DEF or the window clips cannot be read.
"""

import glob
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def fail(message):
    print(f"eco_drc_windows FAIL: {message}")
    sys.exit(1)


def added_cells(results):
    names = []
    for report in ("6_route_changes.rpt", "6_eco_changes.rpt"):
        path = os.path.join(results, report)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        section = None
        for line in open(path):
            if line.startswith("# "):
                words = line.split()
                section = words[2] if len(words) > 2 else None
                continue
            if section == "added" and line.strip():
                names.append(line.split()[0].replace("\\", ""))
    return names


def places(results, names):
    path = os.path.join(results, "7_final.def")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    wanted = set(names)
    found = {}
    dbu = None
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                if name in wanted:
                    match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                    if not match or dbu is None:
                        fail(f"no place for {name} in {path}")
                    found[name] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu)
    missing = wanted - set(found)
    if missing:
        fail(f"{len(missing)} new cells not in {path}, first {sorted(missing)[0]}")
    return found


def windows(run):
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not clips:
        fail(f"no window clips in {run}/drc")
    boxes = []
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        layer = layout.find_layer(2, 0)
        if layer is None:
            fail(f"{clip} has no layer 2/0")
        box = db.Region(layout.top_cell().begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        if box.empty():
            fail(f"{clip} has no shape on layer 2/0")
        boxes.append(box)
    return boxes


def main():
    if "results" in globals() and "run" in globals():
        results, run = globals()["results"], globals()["run"]
    elif len(sys.argv) == 3:
        results, run = sys.argv[1:]
    else:
        fail("usage: eco_drc_windows.py ECO_RESULTS SIGNOFF_RUN_FOLDER")
    names = added_cells(results)
    if not names:
        fail("the change reports list no added cell")
    found = places(results, names)
    boxes = windows(run)
    inside = []
    for name in sorted(found):
        x, y = found[name]
        hit = any(box.contains(db.DPoint(x + 0.1, y + 0.1)) for box in boxes)
        print(f"{name:60s} {x:9.3f} {y:9.3f} {'in a drawn window' if hit else 'not drawn'}")
        if hit:
            inside.append(name)
    print(f"eco_drc_windows: {len(inside)} of {len(found)} new cells lie in the {len(boxes)} windows drawn")


main()
