#!/usr/bin/env python3
import gzip
import os
import re
import shutil
import sys

WITHDRAWN = "fakeram_256x128"


def text_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# every use of the name outside comments, as a module or as the type of an instance
def netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: "\n" * match.group().count("\n"), text_of(path), flags=re.S)
    if not re.search(r"\bmodule\b", text):
        raise ValueError("no module in the netlist")
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(rf"(\bmodule\s+)?\\?\b{WITHDRAWN}\b", line):
            found.append(f"line {number}: {'master' if match.group(1) else 'instance'} {line.strip()}")
    return found


def def_file(path):
    text = text_of(path)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not re.search(r"^DESIGN\s+\S+", text, re.M) or components is None:
        raise ValueError("no DESIGN or COMPONENTS section")
    return [f"instance {name}" for name, master in
            re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M) if master == WITHDRAWN]


def database(path):
    import odb
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise ValueError("no design in the database")
    found = [f"master {master.getName()} in {lib.getName()}"
             for lib in db.getLibs() for master in lib.getMasters() if master.getName() == WITHDRAWN]
    found += [f"instance {inst.getName()}" for inst in db.getChip().getBlock().getInsts()
              if inst.getMaster().getName() == WITHDRAWN]
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_no_256x128.py FILE.v|FILE.def|FILE.odb ...")
    readers = {".v": netlist, ".sv": netlist, ".def": def_file, ".odb": database}

    # odb exists only inside OpenROAD's interpreter, so a database is read there
    if any(path.endswith(".odb") for path in sys.argv[1:]):
        try:
            import odb  # noqa: F401
        except ImportError:
            if not shutil.which("openroad"):
                sys.exit("check_no_256x128: openroad is not on the path to read a database")
            os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])
    failed = False
    for path in sys.argv[1:]:
        kind = os.path.splitext(path[:-3] if path.endswith(".gz") else path)[1]
        try:
            if kind not in readers:
                raise ValueError(f"unknown kind {kind or 'without extension'}")
            if not os.path.isfile(path):
                raise ValueError("no such file")
            found = readers[kind](path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: cannot read it ({error})")
            failed = True
            continue
        for item in found:
            print(f"FAIL {path}: {item}")
        failed = failed or bool(found)
        if not found:
            print(f"{path}: no {WITHDRAWN}")
    sys.exit(1 if failed else 0)


main()
