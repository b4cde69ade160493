#!/usr/bin/env python3
# Memory change record of doc/plan.rst, from the finished layouts

import argparse
import difflib
import re
import sys

PARTITION = "cve_cascade"
TOP = "cve_top"
DEPTH_MACRO = "fakeregfile_64x64"
PARAM_MACRO = "fakeram_256x128"
WITHDRAWN_MACRO = "fakeregfile_128x64"
SLICES = 6
CASCADES = 4

DEPTH_NAME = re.compile(r"u_depth\.g_slice\[(\d+)\]\.u_ram_([ab])\.u_macro")
PARAM_NAME = re.compile(r"u_param_buffer\.g_bank\[(\d+)\]\.u_(low|high)\.u_macro")
CASCADE_NAME = re.compile(r"u_cascade(\d+)")

# DEF orientation, its OpenROAD name and the matrix it applies to a master's
# coordinates before the placement moves the outline's lower-left corner
ORIENTATIONS = {
    "N": ("R0", (1, 0, 0, 1)),
    "W": ("R90", (0, -1, 1, 0)),
    "S": ("R180", (-1, 0, 0, -1)),
    "E": ("R270", (0, 1, -1, 0)),
    "FN": ("MY", (-1, 0, 0, 1)),
    "FS": ("MX", (1, 0, 0, -1)),
    "FW": ("MXR90", (0, 1, 1, 0)),
    "FE": ("MYR90", (0, -1, -1, 0)),
}
NAME_OF_MATRIX = {matrix: name for name, matrix in ORIENTATIONS.values()}
MATRIX_OF_DEF = {orient: matrix for orient, (name, matrix) in ORIENTATIONS.items()}


class RecordError(Exception):
    pass


def read_def(path, masters):
    """Units, die area and the placed components of the given masters."""
    with open(path) as stream:
        text = stream.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not (units and die and start and end):
        raise RecordError(f"{path}: no UNITS, rectangular DIEAREA or COMPONENTS section")

    components = {}
    for statement in text[start.end():end.start()].split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2] not in masters:
            continue
        name = fields[1].replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place or place.group(4) not in ORIENTATIONS:
            raise RecordError(f"{path}: {name} is not placed")
        components[name] = (fields[2], int(place.group(2)), int(place.group(3)), place.group(4))

    box = tuple(int(value) for value in die.groups())
    return int(units.group(1)), box, components


def lef_size(path, master):
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"^MACRO " + master + r"\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not found:
        raise RecordError(f"{path}: no SIZE for {master}")
    return float(found.group(1)), float(found.group(2))


def apply(matrix, x, y):
    a, b, c, d = matrix
    return a * x + b * y, c * x + d * y


def compose(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def outline(matrix, origin, width, height):
    """Outline of a master of the given size, placed by DEF rules."""
    corners = [apply(matrix, x, y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    low_x = min(x for x, y in corners)
    low_y = min(y for x, y in corners)
    return (origin[0] - low_x, origin[1] - low_y), corners


def to_die(partition_place, partition_size, box):
    """A box in the partition's coordinates, moved into the die."""
    matrix, origin = partition_place
    shift, _ = outline(matrix, origin, *partition_size)
    points = [apply(matrix, x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = [x + shift[0] for x, y in points]
    ys = [y + shift[1] for x, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def macro_box(matrix, x, y, width, height):
    _, corners = outline(matrix, (x, y), width, height)
    span_x = max(p[0] for p in corners) - min(p[0] for p in corners)
    span_y = max(p[1] for p in corners) - min(p[1] for p in corners)
    return x, y, x + span_x, y + span_y


def position(x, y, orientation):
    return f"({x:.3f}, {y:.3f}) {orientation}"


def bits(slice_index, width=64):
    return f"{width * slice_index + width - 1}:{width * slice_index}"


def collect(partition_def, top_def, depth_lef, param_lef):
    """Rows of the three tables."""
    partition_units, partition_die, partition_parts = read_def(partition_def, {DEPTH_MACRO, WITHDRAWN_MACRO})
    top_units, top_die, top_parts = read_def(top_def, {PARTITION, PARAM_MACRO, DEPTH_MACRO, WITHDRAWN_MACRO})

    # Both outlines must start at the origin, where the abstract's LEF puts it
    if partition_die[:2] != (0, 0) or top_die[:2] != (0, 0):
        raise RecordError("a die area does not start at (0, 0)")
    scale = float(partition_units)
    if top_units != partition_units:
        raise RecordError("the two DEFs use different units")

    for parts, level in ((partition_parts, PARTITION), (top_parts, TOP)):
        withdrawn = sorted(name for name, part in parts.items() if part[0] == WITHDRAWN_MACRO)
        if withdrawn:
            raise RecordError(f"{level} places {WITHDRAWN_MACRO}: {', '.join(withdrawn)}")
    stray = sorted(name for name, part in top_parts.items() if part[0] == DEPTH_MACRO)
    if stray:
        raise RecordError(f"{TOP} places {DEPTH_MACRO} outside the partitions: {', '.join(stray)}")

    depth_width, depth_height = lef_size(depth_lef, DEPTH_MACRO)
    partition_size = (partition_die[2] / scale, partition_die[3] / scale)

    # depth macros inside the partition
    local = {}
    for name, (master, x, y, orient) in partition_parts.items():
        match = DEPTH_NAME.fullmatch(name)
        if not match:
            raise RecordError(f"{PARTITION}: {DEPTH_MACRO} instance {name} is not named as the depth slices are")
        slice_index, buffer = int(match.group(1)), match.group(2).upper()
        matrix = MATRIX_OF_DEF[orient]
        box = macro_box(matrix, x / scale, y / scale, depth_width, depth_height)
        local[(buffer, slice_index)] = (name, matrix, box)
    expected = {(buffer, index) for buffer in "AB" for index in range(SLICES)}
    if set(local) != expected:
        raise RecordError(f"{PARTITION} has {len(local)} {DEPTH_MACRO} instances, not one per buffer and slice")

    # partitions in the top
    cascades = {}
    for name, (master, x, y, orient) in top_parts.items():
        if master != PARTITION:
            continue
        match = CASCADE_NAME.fullmatch(name)
        if not match:
            raise RecordError(f"{TOP}: partition instance {name} is not named u_cascade<c>")
        cascades[int(match.group(1))] = (name, MATRIX_OF_DEF[orient], (x / scale, y / scale))
    if sorted(cascades) != list(range(CASCADES)):
        raise RecordError(f"{TOP} places partitions {sorted(cascades)}, not u_cascade0 to u_cascade{CASCADES - 1}")

    depth_rows = []
    for cascade in range(CASCADES):
        cascade_name, cascade_matrix, cascade_origin = cascades[cascade]
        for buffer in "AB":
            for slice_index in range(SLICES):
                name, matrix, box = local[(buffer, slice_index)]
                die_box = to_die((cascade_matrix, cascade_origin), partition_size, box)
                die_orientation = NAME_OF_MATRIX[compose(cascade_matrix, matrix)]
                macro = slice_index + (SLICES if buffer == "B" else 0)
                depth_rows.append({
                    "path": f"{cascade_name}/{name}",
                    "cascade": cascade,
                    "macro": macro,
                    "buffer": buffer,
                    "slice": slice_index,
                    "partition": position(box[0], box[1], NAME_OF_MATRIX[matrix]),
                    "die": position(die_box[0], die_box[1], die_orientation),
                })

    withdrawn_rows = []
    for cascade in range(CASCADES):
        for slice_index in range(SLICES):
            withdrawn_rows.append({
                "cascade": cascade,
                "slice": slice_index,
                "replacements": [row["path"] for row in depth_rows
                                 if row["cascade"] == cascade and row["slice"] == slice_index],
            })

    param_rows = []
    for name, (master, x, y, orient) in sorted(top_parts.items()):
        if master != PARAM_MACRO:
            continue
        match = PARAM_NAME.fullmatch(name)
        if not match:
            raise RecordError(f"{TOP}: {PARAM_MACRO} instance {name} is not named as the bank halves are")
        bank, half = int(match.group(1)), match.group(2)
        param_rows.append({
            "path": name,
            "bank": bank,
            "bits": "255:128" if half == "high" else "127:0",
            "die": position(x / scale, y / scale, NAME_OF_MATRIX[MATRIX_OF_DEF[orient]]),
        })
    param_rows.sort(key=lambda row: (row["bank"], row["bits"] != "127:0"))
    if len(param_rows) != 8:
        raise RecordError(f"{TOP} places {len(param_rows)} {PARAM_MACRO}, not 8")
    lef_size(param_lef, PARAM_MACRO)

    return depth_rows, withdrawn_rows, param_rows


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        first = True
        for cell in row:
            lines.append(("   * - " if first else "     - ") + cell)
            first = False
    lines.append("")
    return lines


def render(depth_rows, withdrawn_rows, param_rows):
    lines = [
        ".. Generated by scripts/memory_change.py (make memory-change) from the finished layouts",
        "   of cve_cascade and cve_top. Regenerate it rather than edit it: make check-memory-change",
        "   fails when it differs from the layouts.",
        "",
        f"The tables below are read from the finished layouts of ``{PARTITION}`` and ``{TOP}``.",
        "A placement gives the lower-left corner of the macro's outline in um and the",
        "macro's orientation. The die placement of a depth macro is its placement in the",
        "partition carried through the partition's placement and orientation in the top.",
        "",
        f"In all, {len(withdrawn_rows)} withdrawn ``{WITHDRAWN_MACRO}`` positions are replaced by",
        f"{len(depth_rows)} ``{DEPTH_MACRO}`` instances, and the {len(param_rows)} ``{PARAM_MACRO}``",
        f"of the parameter buffer are unchanged, so the engine holds {len(depth_rows) + len(param_rows)} SRAMs.",
        "",
    ]

    rows = [[f"``{row['path']}``", str(row["macro"]), row["buffer"], bits(row["slice"]), row["partition"], row["die"]]
            for row in depth_rows]
    lines += list_table(f"Depth-tile macros ({DEPTH_MACRO})", [40, 8, 8, 10, 17, 17],
                        ["Instance", "Macro", "Buffer", "Bits of a row", "In the partition", "In the die"], rows)

    rows = [[f"``u_cascade{row['cascade']}``", str(row["slice"]), f"{bits(row['slice'])} of both buffers",
             " and ".join(f"``{path}``" for path in row["replacements"])]
            for row in withdrawn_rows]
    lines += list_table(f"Withdrawn {WITHDRAWN_MACRO} positions of the original banking", [14, 10, 20, 56],
                        ["Partition", "Macro", "Bits of a row", "Replaced by"], rows)

    rows = [[f"``{row['path']}``", str(row["bank"]), row["bits"], row["die"]] for row in param_rows]
    lines += list_table(f"Parameter-buffer macros ({PARAM_MACRO}), unchanged", [50, 10, 20, 20],
                        ["Instance", "Bank", "Bits of a record", "In the die"], rows)

    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--depth-lef", required=True)
    parser.add_argument("--param-lef", required=True)
    parser.add_argument("--out", required=True, help="file to write")
    parser.add_argument("--check", help="committed file that must equal the fresh one")
    arguments = parser.parse_args()

    try:
        depth_rows, withdrawn_rows, param_rows = collect(arguments.partition_def, arguments.top_def,
                                                         arguments.depth_lef, arguments.param_lef)
    except (RecordError, OSError) as error:
        sys.exit(f"memory_change FAIL: {error}")

    text = render(depth_rows, withdrawn_rows, param_rows)
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"memory_change: {len(depth_rows)} {DEPTH_MACRO}, {len(withdrawn_rows)} withdrawn {WITHDRAWN_MACRO}, "
          f"{len(param_rows)} {PARAM_MACRO} rows written to {arguments.out}")

    if arguments.check:
        try:
            with open(arguments.check) as stream:
                committed = stream.read()
        except OSError as error:
            sys.exit(f"memory_change FAIL: {error}")
        if committed != text:
            diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                             arguments.check, arguments.out, lineterm="", n=0))
            for line in diff[:20]:
                print(line)
            changed = sum(1 for line in diff if line[:1] in "+-" and line[:3] not in ("+++", "---"))
            sys.exit(f"memory_change FAIL: {arguments.check} differs from the layouts in {changed} lines; "
                     "run make memory-change and commit the result")
        print(f"memory_change PASS: {arguments.check} matches the layouts")


if __name__ == "__main__":
    main()
