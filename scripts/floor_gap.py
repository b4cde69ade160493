#!/usr/bin/env python3
"""Largest amount by which the flow's slack exceeds the sign-off's.

Reads the sign-off's endpoint slacks of one level (timing/func/SS and FF,
sta.tsv) and the flow's own slack at the same endpoints (scripts/floor_gap.tcl),
and compares the excess with the recovery's floors in the level's flow
configuration (recover_setup_floor, recover_hold_floor). Setup counts the
worse of SS and FF at both sides, hold the same. The check fails where the
largest excess is above the floor, unless signoff/pending lists
LEVEL-floor-setup or LEVEL-floor-hold; it fails as well on a missing file, an
unread line, an endpoint that the flow lacks, or no endpoint at all.

usage: floor_gap.py LEVEL SIGNOFF_DIR FLOW_DUMP CONFIG PENDING [--ends FILE]
"""

import re
import statistics
import sys

CORNERS = ("SS", "FF")
CHECKS = (("setup", "max", 0), ("hold", "min", 1))


def fail(message):
    print(f"floor_gap FAIL: {message}")
    sys.exit(1)


def signoff_slacks(folder):
    slacks = {"max": {}, "min": {}}
    for corner in CORNERS:
        path = f"{folder}/timing/func/{corner}/sta.tsv"
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        found = 0
        for line in lines:
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 7 or fields[1] not in slacks:
                fail(f"{path}: unread line: {line[:120]}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}: unread slack: {line[:120]}")
            side = slacks[fields[1]]
            if fields[5] not in side or slack < side[fields[5]]:
                side[fields[5]] = slack
            found += 1
        if not found:
            fail(f"{path}: no slack lines")
    return slacks


def flow_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[1] == "missing":
            fail(f"{path}: the flow has no endpoint {fields[0]}")
        if len(fields) != 3:
            fail(f"{path}: unread line: {line[:120]}")
        try:
            slacks[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            fail(f"{path}: unread slack: {line[:120]}")
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def floors(path):
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for check in ("setup", "hold"):
        match = re.search(rf"^set recover_{check}_floor\s+([0-9.]+)\s*$", text, re.M)
        if not match:
            fail(f"{path}: no numeric recover_{check}_floor")
        found[check] = float(match.group(1))
    return found


def pending_keys(path):
    try:
        return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def main():
    args = sys.argv[1:]
    ends_out = None
    if len(args) == 7 and args[5] == "--ends":
        ends_out = args[6]
        args = args[:5]
    if len(args) != 5:
        fail(__doc__.strip().splitlines()[-1])
    level, folder, dump, config, pending = args
    signoff = signoff_slacks(folder)
    if ends_out:
        with open(ends_out, "w") as stream:
            for name in sorted(set(signoff["max"]) | set(signoff["min"])):
                stream.write(name + "\n")
        print(f"floor_gap: {len(set(signoff['max']) | set(signoff['min']))} endpoints of {folder}")
        return
    flow = flow_slacks(dump)
    limits = floors(config)
    listed = pending_keys(pending)
    failed = False
    for check, side, index in CHECKS:
        excess = []
        for name, slack in signoff[side].items():
            if name not in flow:
                fail(f"endpoint {name} of the sign-off is not in {dump}")
            value = flow[name][index]
            if abs(value) > 1e6 or abs(slack) > 1e6:
                continue
            excess.append((value - slack, name, slack))
        if not excess:
            fail(f"no {check} endpoint timed at both sides")
        excess.sort()
        values = [entry[0] for entry in excess]
        largest, name, slack = excess[-1]
        floor = limits[check]
        print(f"floor_gap: {level} {check}: {len(values)} endpoints, largest excess {largest:.2f} ps at {name} "
              f"(sign-off {slack:.2f} ps), median {statistics.median(values):.2f} ps, "
              f"99th percentile {values[int(0.99 * (len(values) - 1))]:.2f} ps, over 5 ps {sum(v > 5 for v in values)}; "
              f"floor {floor:.2f} ps")
        if largest > floor:
            key = f"{level}-floor-{check}"
            if key in listed:
                print(f"floor_gap: {key} listed in pending: excess {largest:.2f} ps over the floor of {floor:.2f} ps")
            else:
                print(f"floor_gap: {level} {check}: the excess {largest:.2f} ps is above the floor of {floor:.2f} ps")
                failed = True
    print(f"floor_gap {'FAIL' if failed else 'PASS'}: {level}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
