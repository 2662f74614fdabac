#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

LIMIT_PCT = 15.0
WINDOWS = ("load", "idle")


def fail(message):
    sys.exit(f"idle_power_corner: {message}")


# The power sessions that scripts/target_idle_power.py wrote at TT, moved to
# another corner: the kit's Liberty files and the sign-off SPEF of that
# corner, and SPEF copies in this run's own folder. The dumps are the TT run's.
# The copy folder is replaced by position, since a TT run made in another
# checkout names it by that checkout's path.
def rewrite(script, out, corner):
    try:
        with open(script) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {script} ({error})")
    text = "\n".join(lines)
    if "_TT_nldm_" not in text or "parasitics/TT.spef" not in text or "read_vcd" not in text:
        fail(f"{script} is not a power session at TT with sign-off SPEF")
    moved = []
    for line in lines:
        line = line.replace("_TT_nldm_", f"_{corner}_nldm_").replace("parasitics/TT.spef", f"parasitics/{corner}.spef")
        if line.startswith("read_signoff_spef"):
            words = line.split()
            line = " ".join(words[:2] + [out] + words[3:])
        elif "loaded_unannotated" in line:
            line = re.sub(r"\S+/(unannotated_\w+\.rpt)", out + r"/\1", line)
        moved.append(line)
    for path in re.findall(r"(/\S+\.(?:lib\.gz|lib|spef))\b", "\n".join(moved)):
        if not os.path.isfile(path):
            fail(f"no {corner} file {path}")
    return "\n".join(moved) + "\n"


def standard_cells(log, window):
    with open(log) as stream:
        output = stream.read()
    rows = dict(re.findall(r"^(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)", output, re.M))
    annotated = re.search(r"^vcd\s+(\d+)$", output, re.M)
    missed = re.search(r"^unannotated\s+(\d+)$", output, re.M)
    drivers = re.search(r"^unannotated drivers with loads: (\d+)$", output, re.M)
    if set(rows) != {"Total", "Macro", "Pad"} or not annotated or not missed or not drivers:
        fail(f"no power report in {log}")
    if int(drivers.group(1)):
        fail(f"the SPEF files leave {drivers.group(1)} drivers without parasitics in the {window} session")
    if int(annotated.group(1)) < 0.95 * (int(annotated.group(1)) + int(missed.group(1))):
        fail(f"the {window} dump gives the activity of too few pins, see {log}")
    return 1e3 * (float(rows["Total"]) - float(rows["Macro"]) - float(rows["Pad"]))


def main():
    parser = argparse.ArgumentParser(description="the idle to full-load power of a target_idle_power run at another corner")
    parser.add_argument("--run", required=True, help="work folder of scripts/target_idle_power.py")
    parser.add_argument("--corner", required=True, choices=("SS", "FF"), help="corner of the kit's Liberty and the SPEF")
    parser.add_argument("--out", required=True, help="work folder of this run")
    arguments = parser.parse_args()
    if not shutil.which("sta"):
        fail("sta not on the path")
    run, out = os.path.abspath(arguments.run), os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    sessions = {}
    for window in WINDOWS:
        script = os.path.join(out, f"power_{window}.tcl")
        with open(script, "w") as stream:
            stream.write(rewrite(os.path.join(run, f"power_{window}.tcl"), out, arguments.corner))
        log = open(os.path.join(out, f"power_{window}.log"), "w")
        sessions[window] = (subprocess.Popen(["sta", "-no_init", "-exit", script], stdout=log, stderr=subprocess.STDOUT), log)

    results = {}
    for window, (session, log) in sessions.items():
        session.wait()
        log.close()
        if session.returncode:
            fail(f"sta failed in the {window} session, see {log.name}")
        results[window] = standard_cells(log.name, window)
        print(f"{window}: standard cells {results[window]:.3f} mW at {arguments.corner}")

    if results["load"] <= 0:
        fail("the standard cells draw no power at full load")
    ratio = 100.0 * results["idle"] / results["load"]
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{verdict} idle to full-load power at {arguments.corner}: {results['idle']:.3f} mW / "
          f"{results['load']:.3f} mW = {ratio:.1f}% (limit {LIMIT_PCT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


main()
