#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"handoff: {message}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# hand-off name and source of every view of one level
def views(name, results, library, signoff):
    listed = [(f"{name}.gds", os.path.join(results, "6_final.gds")),
              (f"{name}.v", os.path.join(results, "6_final.v")),
              (f"{name}.lef", os.path.join(library, f"{name}.lef"))]
    listed += [(f"{name}_{corner}.lib", os.path.join(library, f"{name}_{flow}.lib")) for corner, flow in CORNERS]
    listed += [(f"{name}_{corner}.spef", os.path.join(signoff, "parasitics", f"{corner}.spef"))
               for corner, _ in CORNERS]
    listed += [(f"{name}.{mode}.sdc", os.path.join(PROJECT, "constraints", f"{name}.{mode}.sdc")) for mode in MODES]
    listed.append((f"{name}.signoff.json", os.path.join(signoff, "report.json")))
    return listed


def report(path):
    try:
        with open(path) as stream:
            content = json.load(stream)
        return content["verdict"], content["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the verdict and inputs of {path} ({error})")


# the input of a sign-off run whose recorded path ends in the given tail
def judged(inputs, tail, path):
    found = [value for key, value in inputs.items() if key.endswith(tail)]
    if len(found) != 1:
        fail(f"{path} records {len(found)} inputs ending in {tail}, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="collect the hand-off views of both levels with a manifest")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "RESULTS", "VIEWS", "SIGNOFF"),
                        help="design, flow results folder, views folder, sign-off run folder")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    arguments = parser.parse_args()

    listed = {name: views(name, results, library, signoff) for name, results, library, signoff in arguments.level}
    missing = [source for entries in listed.values() for _, source in entries if not os.path.isfile(source)]
    if missing:
        fail("missing views:\n  " + "\n  ".join(missing))

    hashes = {name: {target: digest(source) for target, source in entries} for name, entries in listed.items()}
    verdicts = {}

    # each sign-off run must have judged the GDS and constraints handed off
    for name, results, _, signoff in arguments.level:
        path = os.path.join(signoff, "report.json")
        verdicts[name], inputs = report(path)
        # the flow variant that the views came from: base, or the top's eco
        variant = os.path.basename(os.path.normpath(results))
        expected = {f"{name}.gds": f"/{name}/{variant}/6_final.gds"}
        expected.update({f"{name}.{mode}.sdc": f"constraints/{name}.{mode}.sdc" for mode in MODES})
        for target, tail in expected.items():
            if judged(inputs, tail, path) != hashes[name][target]:
                fail(f"{target} is not the file that {path} judged ({tail})")

    # and the top's run the lane views handed off
    runs = {name: signoff for name, _, _, signoff in arguments.level}
    if "spmv_top" in runs and "spmv_lane" in runs:
        path = os.path.join(runs["spmv_top"], "report.json")
        _, inputs = report(path)
        lane = {"spmv_lane.gds": "/spmv_lane.gds", "spmv_lane.lef": "/spmv_lane.lef"}
        lane.update({f"spmv_lane_{corner}.lib": f"/spmv_lane_{flow}.lib" for corner, flow in CORNERS})
        for target, tail in lane.items():
            if judged(inputs, tail, path) != hashes["spmv_lane"][target]:
                fail(f"the top was signed off against another {target} ({tail} in {path})")

    out = os.path.abspath(arguments.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    rows = []
    for name, entries in listed.items():
        for target, source in entries:
            shutil.copyfile(source, os.path.join(out, target))
            if digest(os.path.join(out, target)) != hashes[name][target]:
                fail(f"{source} changed while it was copied")
            rows.append(f"{hashes[name][target]}  {os.path.getsize(source):>12}  {target}  {os.path.abspath(source)}")
    with open(os.path.join(out, "manifest.txt"), "w") as stream:
        stream.write("sha256  bytes  file  source\n" + "\n".join(rows) + "\n")

    for name in listed:
        print(f"handoff: {name}: {len(listed[name])} files, sign-off verdict {verdicts[name]}")
    print(f"handoff: {sum(len(entries) for entries in listed.values())} files and manifest.txt in {out}")


main()
