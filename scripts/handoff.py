#!/usr/bin/env python3
# Hand-off folder of one level: its files, the manifest and the manifest's check

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib

import memory_change

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PARTITION = "cve_cascade"
TOP = "cve_top"
MANIFEST = "MANIFEST.json"


class HandoffError(Exception):
    pass


_hashes = {}


def sha256(path):
    status = os.stat(path)
    key = (os.path.realpath(path), status.st_size, status.st_mtime_ns, status.st_ino)
    if key not in _hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 23), b""):
                digest.update(block)
        _hashes[key] = digest.hexdigest()
    return _hashes[key]


def file_time(path):
    stamp = datetime.datetime.fromtimestamp(os.stat(path).st_mtime, tz=datetime.timezone.utc)
    return stamp.isoformat(timespec="seconds")


def pairs(values, option):
    found = {}
    for value in values:
        name, sep, path = value.partition("=")
        if not sep:
            raise HandoffError(f"{option} takes LEVEL=PATH, not {value}")
        found[name] = path
    return found


def git_blob_sha256(commit, path):
    result = subprocess.run(["git", "cat-file", "blob", f"{commit}:{path}"], capture_output=True)
    if result.returncode != 0:
        return None
    return hashlib.sha256(result.stdout).hexdigest()


class Run:
    """One sign-off run folder and its report."""

    def __init__(self, level, folder, build, name=None):
        self.level = level
        self.name = name or level
        self.folder = folder
        self.build = build
        self.report_path = os.path.join(folder, "report.json")
        try:
            with open(self.report_path) as stream:
                self.report = json.load(stream)
        except (OSError, ValueError) as error:
            raise HandoffError(f"no readable sign-off report for {level}: {error}")
        for key in ("name", "top", "verdict", "inputs", "checks", "version"):
            if key not in self.report:
                raise HandoffError(f"{self.report_path} has no '{key}'")
        if self.report["top"] != level:
            raise HandoffError(f"{self.report_path} judged {self.report['top']}, not {level}")
        if self.report["name"] != self.name:
            raise HandoffError(f"{self.report_path} is a run of {self.report['name']}, not {self.name}")

    def path_of(self, key):
        # The configurations name the default build folder
        if key.startswith("build/"):
            return os.path.join(self.build, key[len("build/"):])
        return key

    def recorded(self, key):
        return self.report["inputs"].get(key)

    def reader(self, key):
        return {
            "reader": f"sign-off of {self.name} (recorded in its report)",
            "path": self.path_of(key),
            "recorded_as": key,
            "report": self.report_path,
            "sha256": self.recorded(key),
        }

    def summary(self, commit):
        marker = os.path.join(self.folder, ".signoff")
        if not os.path.exists(marker):
            raise HandoffError(f"{self.folder} has no run marker, so the start of its run is unknown")
        counts = {}
        for check in self.report["checks"].values():
            counts[check.get("status", "unknown")] = counts.get(check.get("status", "unknown"), 0) + 1
        # The report does not record its configuration, so the files are
        # given as the commit and the checkout hold them
        configuration = []
        name = f"signoff/{self.name}.toml"
        while name:
            text = subprocess.run(["git", "cat-file", "blob", f"{commit}:{name}"], capture_output=True)
            if text.returncode != 0:
                raise HandoffError(f"{name} is not in commit {commit}")
            configuration.append({
                "file": name,
                "sha256_at_commit": hashlib.sha256(text.stdout).hexdigest(),
                "sha256_checked_out": sha256(name) if os.path.isfile(name) else None,
            })
            name = tomllib.loads(text.stdout.decode()).get("include")
        return {
            "run": self.folder,
            "report": self.report_path,
            "report_sha256": sha256(self.report_path),
            "name": self.report["name"],
            "verdict": self.report["verdict"],
            "version": self.report["version"],
            "started": file_time(marker),
            "finished": file_time(self.report_path),
            "configuration": configuration,
            "checks": counts,
            "not_run": self.report.get("not_run", []),
        }


def current(reader, path):
    if not os.path.isfile(path):
        raise HandoffError(f"{path} ({reader}) is missing")
    return {"reader": reader, "path": path, "sha256": sha256(path)}


def plan(level, build, layout, runs, flat, check_folder, chains=None):
    """Every file of the level's hand-off: where it comes from and who read it."""
    run = runs[level]
    folder = run.folder
    items = []

    def recorded_by(key, levels):
        readers = []
        for name in levels:
            if runs[name].recorded(key) is None:
                raise HandoffError(f"the sign-off of {name} recorded no {key}")
            readers.append(runs[name].reader(key))
        return readers

    # database, checked through the DEF written again from it
    database_def = os.path.join(check_folder, "database.def")
    items.append({
        "file": f"{level}.odb",
        "from": f"{build}/{layout}/7_final.odb",
        "compare_as": current("DEF written again from this database", database_def),
        "readers": recorded_by(f"build/{layout}/7_final.def", [level]),
    })
    items.append({
        "file": f"{level}.def",
        "from": f"{build}/{layout}/7_final.def",
        "readers": recorded_by(f"build/{layout}/7_final.def", [level])
        + [current(f"sign-off of {run.name}, its export of the layout", os.path.join(folder, "layout", "final.def"))],
    })

    # GDS; the partition's copy is placed by the flow, since the top's stream merges it
    if level == PARTITION:
        items.append({
            "file": f"{level}.gds",
            "placed_by": "the flow, for the top's GDS stream",
            "readers": recorded_by(f"build/{level}/{level}.gds", [PARTITION, TOP]),
        })
    else:
        items.append({
            "file": f"{level}.gds",
            "from": f"{build}/{layout}/{level}.gds",
            "readers": recorded_by(f"build/{layout}/{level}.gds", [level]),
        })

    # LEF and Liberty, written one corner a session from the SDC without drivers
    views = [f"abstract/{level}.lef"] + [f"abstract/{level}_{corner}.lib" for corner in CORNERS]
    for view in views:
        item = {"file": view, "placed_by": f"flow/write_views.tcl on {build}/{layout}/7_final.odb and 7_final.spef"}
        if level == PARTITION:
            item["readers"] = recorded_by(f"build/handoff/{level}/{view}", [TOP])
        else:
            item["readers"] = []
            item["note"] = "no sign-off reads this view, since no level stands above the top"
            if view.endswith(".lib"):
                item["note"] += ("; the model leaves out the exceptions given with -to (the clk and pclk crossings),"
                                 " so it may be tighter than the layout on those paths")
        items.append(item)

    # netlists
    if level == PARTITION:
        items.append({
            "file": "7_final.v",
            "placed_by": "the flow, beside the partition's GDS",
            "readers": [current("the flow's finished netlist, which equivalence proves", f"{build}/{level}/7_final.v")],
        })
    items.append({
        "file": f"{level}.v",
        "from": os.path.join(folder, "layout", "final.v"),
        "note": "without power pins and physical-only cells, for simulation",
        "readers": [
            current(f"sign-off of {run.name} (netlist, equivalence and gate-level simulation)",
                    os.path.join(folder, "layout", "final.v")),
            current("flat timing, clock and idle-power checks", os.path.join(flat[level], "layout", "final.v")),
        ],
    })
    items.append({
        "file": f"{level}.pg.v",
        "from": f"{build}/{layout}/7_final.pg.v",
        "note": "with power pins, every cell and the stitched scan chains",
        "readers": [current("netlist written again from this level's database", os.path.join(check_folder, "database.pg.v"))],
    })
    # The scan check keeps no hash of the chain list, so the copy is tied
    # to the file in the layout folder that the check reads.
    if chains:
        items.append({
            "file": f"{level}.chains",
            "from": chains,
            "note": "scan chains in shift order from scan-in, each flop with its polarity, as stitched in this layout",
            "readers": [current("scan shift check through every chain", chains)],
        })

    # parasitics: the sign-off's own extraction, which the flat checks read too
    for corner in CORNERS:
        spef = os.path.join(folder, "parasitics", f"{corner}.spef")
        readers = [current(f"sign-off of {run.name} at {corner}", spef)]
        flat_spef = os.path.join(flat[level], "parasitics", f"{corner}.spef")
        if corner == "TT":
            readers.append(current("idle-power check", flat_spef))
        else:
            readers.append(current(f"flat timing and clock checks at {corner}", flat_spef))
        items.append({
            "file": f"spef/{level}_{corner}.spef",
            "from": spef,
            "note": "extracted by the sign-off from the layout it judged",
            "readers": readers,
        })

    # constraints as the sign-off read them, and as its timer resolved them
    for mode in MODES:
        sdc = f"constraints/{level}.{mode}.sdc"
        readers = recorded_by(sdc, [level])
        if level == TOP:
            readers.append(current(f"flat timing check, {mode} mode", sdc))
        items.append({"file": f"sdc/{level}.{mode}.sdc", "from": sdc, "readers": readers})
        for corner in CORNERS:
            items.append({
                "file": f"sdc/effective/{level}.{mode}.{corner}.sdc",
                "from": os.path.join(folder, "timing", mode, corner, "effective.sdc"),
                "note": "written by the sign-off's timer after it read the constraints; needs no helper script",
                "readers": [],
            })

    return items


def place(source, target):
    """Copies source to target unless it is there already. The old file is
    replaced, never written into, since build folders are often hard-linked
    copies of each other."""
    if not os.path.isfile(source):
        raise HandoffError(f"{source} is missing")
    if os.path.isfile(target) and sha256(target) == sha256(source):
        return
    os.makedirs(os.path.dirname(target), exist_ok=True)
    part = target + ".part"
    if os.path.exists(part):
        os.unlink(part)
    shutil.copyfile(source, part)
    os.replace(part, target)


def collect(arguments):
    level = arguments.level
    name = arguments.name or level
    layout = arguments.layout or level
    runs = {run_level: Run(run_level, path, arguments.build, name if run_level == level else None)
            for run_level, path in pairs(arguments.run, "--run").items()}
    flat = pairs(arguments.flat, "--flat")
    if set(runs) != {PARTITION, TOP} or set(flat) != {PARTITION, TOP}:
        raise HandoffError("--run and --flat must name both levels")

    # The layout in the build must be the one the sign-off judged
    run = runs[level]
    for key in (f"build/{layout}/7_final.def", f"build/{layout}/{level}.gds"):
        path = run.path_of(key)
        if run.recorded(key) is None:
            raise HandoffError(f"the sign-off of {name} recorded no {key}")
        if not os.path.isfile(path) or sha256(path) != run.recorded(key):
            raise HandoffError(f"{path} is not the file that the sign-off of {name} in {run.folder} judged; "
                               "sign it off again first")

    # Every repository file that the sign-off hashed must be the same at the commit
    sources = [key for key in run.report["inputs"] if not key.startswith("build/")]
    differing = [key for key in sources if git_blob_sha256(arguments.commit, key) != run.recorded(key)]
    if differing:
        raise HandoffError(f"the sign-off of {name} read other sources than commit {arguments.commit} holds: "
                           + ", ".join(differing[:8]) + (" and more" if len(differing) > 8 else ""))

    items = plan(level, arguments.build, layout, runs, flat, arguments.database_check, arguments.chains)
    folder = os.path.join(arguments.handoff, name)
    for item in items:
        target = os.path.join(folder, item["file"])
        if "from" in item:
            place(item["from"], target)
        elif not os.path.isfile(target):
            raise HandoffError(f"{target} is missing; it is placed by {item['placed_by']}")
        item["bytes"] = os.path.getsize(target)
        item["sha256"] = sha256(target)

    if arguments.gds_check:
        with open(arguments.gds_check) as stream:
            merged = json.load(stream)
        _, _, components = memory_change.read_def(f"{arguments.build}/{layout}/7_final.def", {PARTITION})
        if merged["faults"] or merged["placed_in_top"] != len(components):
            raise HandoffError(f"the top's GDS places {merged['placed_in_top']} copies of {PARTITION}, "
                               f"its DEF {len(components)}, faults: {merged['faults']}")
        for item in items:
            if item["file"] == f"{TOP}.gds":
                item["partition_merged"] = {key: merged[key] for key in ("cell", "placed_in_top")}
                item["partition_merged"].update({key: merged["merged"][key] for key in ("shapes", "instances", "bbox_um")})

    manifest = {
        "level": level,
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "commit": arguments.commit,
        "commit_check": f"the {len(sources)} repository files that the sign-off of {name} hashed are the same at this commit",
        "signoff": run.summary(arguments.commit),
        "files": items,
    }
    path = os.path.join(folder, MANIFEST)
    if os.path.exists(path):
        os.unlink(path)
    with open(path, "w") as stream:
        json.dump(manifest, stream, indent=1)
        stream.write("\n")
    print(f"handoff {name}: {len(items)} files, manifest {path}")
    print(f"handoff {name}: sign-off verdict {manifest['signoff']['verdict']}, run finished {manifest['signoff']['finished']}")
    return path


def verify(path):
    """Faults of a hand-off folder against its manifest and against the files that were read."""
    with open(path) as stream:
        manifest = json.load(stream)
    folder = os.path.dirname(path)
    faults = []
    listed = set()
    readers = 0
    reports = {}

    for item in manifest["files"]:
        name = item["file"]
        listed.add(name)
        target = os.path.join(folder, name)
        if not os.path.isfile(target):
            faults.append(f"{name} is missing")
            continue
        actual = sha256(target)
        if actual != item["sha256"] or os.path.getsize(target) != item["bytes"]:
            faults.append(f"{name} has sha256 {actual}, the manifest {item['sha256']}")
        expected = actual
        compare = item.get("compare_as")
        if compare:
            if not os.path.isfile(compare["path"]) or sha256(compare["path"]) != compare["sha256"]:
                faults.append(f"{name}: {compare['reader']} ({compare['path']}) has changed since the manifest")
            expected = compare["sha256"]
        for reader in item["readers"]:
            readers += 1
            if "recorded_as" in reader:
                if reader["report"] not in reports:
                    with open(reader["report"]) as stream:
                        reports[reader["report"]] = json.load(stream)["inputs"]
                seen = reports[reader["report"]].get(reader["recorded_as"])
                if seen != reader["sha256"]:
                    faults.append(f"{name}: {reader['report']} now records {reader['recorded_as']} as {seen}")
            elif not os.path.isfile(reader["path"]) or sha256(reader["path"]) != reader["sha256"]:
                faults.append(f"{name}: {reader['path']} ({reader['reader']}) has changed since the manifest")
            if reader["sha256"] != expected:
                what = f"{compare['reader']} has" if compare else "the hand-off has"
                faults.append(f"{name}: {reader['reader']} read {reader['path']} with sha256 {reader['sha256']}, "
                              f"{what} {expected}")

    for root, _, files in os.walk(folder):
        for file_name in files:
            relative = os.path.relpath(os.path.join(root, file_name), folder)
            if relative != MANIFEST and relative not in listed:
                faults.append(f"{relative} is in the folder but not in the manifest")

    name = manifest["signoff"]["name"]
    if faults:
        for fault in faults:
            print(f"handoff FAIL {name}: {fault}")
        return False
    print(f"handoff PASS {name}: {len(listed)} files match the manifest, and {readers} reads by the sign-off "
          f"and the own checks agree with them")
    return True


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect")
    gather.add_argument("--level", required=True, choices=[PARTITION, TOP])
    gather.add_argument("--name", help="sign-off configuration, and the hand-off folder; default the level")
    gather.add_argument("--layout", help="layout folder under the build; default the level")
    gather.add_argument("--build", required=True)
    gather.add_argument("--handoff", required=True)
    gather.add_argument("--commit", required=True)
    gather.add_argument("--run", action="append", default=[], help="LEVEL=sign-off run folder")
    gather.add_argument("--flat", action="append", default=[], help="LEVEL=folder the flat checks read")
    gather.add_argument("--database-check", required=True, help="folder with the DEF and netlist written again")
    gather.add_argument("--gds-check", help="result of scripts/handoff_gds.py, for the top")
    gather.add_argument("--chains", help="scan chain list of the layout, handed off beside the netlists")
    check = commands.add_parser("verify")
    check.add_argument("manifest")
    arguments = parser.parse_args()

    try:
        if arguments.command == "collect":
            passed = verify(collect(arguments))
        else:
            passed = verify(arguments.manifest)
    except (HandoffError, OSError, ValueError, KeyError) as error:
        sys.exit(f"handoff FAIL: {error}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
