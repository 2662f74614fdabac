#!/usr/bin/env python3
import argparse
import fnmatch
import os
import shutil
import sys

# odb exists only inside OpenROAD's interpreter, so a plain python3 call
# starts the script again there
try:
    import odb
except ImportError:
    if not shutil.which("openroad"):
        sys.exit("check_floorplan: openroad is not on the path")
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

TARGETS = {
    "lane": {
        "aspect": 1.5,
        "aspect_tolerance": 0.02,
        "utilization": 52.0,
        "utilization_tolerance": 2.0,
        "halo_um": 2.0,
        "top_layer": "M6",
        "chains": 8,
        "edges": {
            "west": ["ent_*", "vec_*", "win_ready", "win_swapped"],
            "east": ["part_*", "clk", "rst_n", "lane_busy", "lane_error"],
            "south": ["scan_*"],
        },
    },
}

problems = []


def fail(message):
    problems.append(message)


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def footprint(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def check_outline(block, synthesized, target):
    die, core = block.getDieArea(), block.getCoreArea()
    for name, box in (("die", die), ("core", core)):
        aspect = box.dx() / box.dy()
        if abs(aspect / target["aspect"] - 1) > target["aspect_tolerance"]:
            fail(f"{name} aspect {aspect:.3f}, target {target['aspect']}")
    cells = sum(footprint(synthesized, inst.getMaster()) for inst in synthesized.getInsts()
                if not inst.getMaster().isBlock())
    macros = sum(footprint(block, inst.getMaster()) for inst in block.getInsts()
                 if inst.getMaster().isBlock())
    utilization = 100 * (cells + macros) / area(block, core)
    if abs(utilization - target["utilization"]) > target["utilization_tolerance"]:
        fail(f"starting utilization {utilization:.1f}%, target {target['utilization']}%")
    print(f"outline: die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
          f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, "
          f"starting utilization {utilization:.1f}%")


def check_macros(block, target):
    core = block.getCoreArea()
    halo = round(target["halo_um"] * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box, keepout = inst.getBBox(), inst.getHalo()
        if keepout is None or min(keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax()) < halo:
            fail(f"macro {inst.getName()} has a halo under {target['halo_um']} um")
        for row in block.getRows():
            edge = row.getBBox()
            if (edge.xMin() < box.xMax() + halo and box.xMin() - halo < edge.xMax()
                    and edge.yMin() < box.yMax() + halo and box.yMin() - halo < edge.yMax()):
                fail(f"row {row.getName()} lies within the halo of {inst.getName()}")
                break

    # window banks in the west third, the west pair mirrored, the partial
    # buffer at the east edge facing west
    third = core.xMin() + core.dx() // 3
    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    buffers = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
    if len(banks) != 4 or len(buffers) != 1:
        fail(f"expected 4 window banks and 1 partial buffer, found {len(banks)} and {len(buffers)}")
    channel = sorted(inst.getBBox().xMin() for inst in banks)
    middle = (channel[0] + channel[-1]) // 2 if banks else 0
    for inst in banks:
        box = inst.getBBox()
        if box.xMax() > third:
            fail(f"window bank {inst.getName()} reaches past the west third")
        wanted = "MY" if box.xMin() < middle else "R0"
        if inst.getOrient() != wanted:
            fail(f"window bank {inst.getName()} is {inst.getOrient()}, not {wanted}")
    for inst in buffers:
        if inst.getOrient() != "R0":
            fail(f"partial buffer {inst.getName()} is {inst.getOrient()}, not R0")
        if inst.getBBox().xMax() != core.xMax():
            fail(f"partial buffer {inst.getName()} is not at the east edge")


def check_pins(block, target):
    die = block.getDieArea()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        edges = [edge for edge, patterns in target["edges"].items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(edges) != 1:
            fail(f"pin {name} has no stated edge")
            continue
        placed = [pin for pin in term.getBPins() if pin.getPlacementStatus() not in ("NONE", "UNPLACED")]
        if not placed:
            fail(f"pin {name} is not placed")
            continue
        box = placed[0].getBBox()
        on = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
              "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not on[edges[0]]:
            fail(f"pin {name} is not on the {edges[0]} edge")


def check_layers(block, target):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(target["top_layer"]).getRoutingLevel()
    setting = block.getMaxRoutingLayer()
    if setting <= 0 or setting > top:
        fail(f"the flow routes up to level {setting}, above {target['top_layer']}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    fail(f"pin {term.getName()} is on {box.getTechLayer().getName()}")
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    fail(f"supply {net.getName()} has wires on {layer.getName()}")
                    break


# the instance or input pin that drives a net, past buffers and inverters
def source_of(net, through):
    while net is not None:
        if any(term.getIoType() == "INPUT" for term in net.getBTerms()):
            return net.getBTerms()[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if inst.getMaster().getName().startswith(through) and len(inputs) == 1:
            net = inputs[0].getNet()
            continue
        return inst
    return None


def check_scan(block, target):
    buffers, repeaters = ("BUF", "HB"), ("BUF", "INV", "HB")
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH")}
    enable = block.findBTerm("scan_en")
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("SDFH", "ICG")):
            net = inst.findITerm("SE").getNet()
            if source_of(net, buffers) != enable:
                fail(f"{inst.getName()}/SE is not driven by scan_en")
    seen, lengths = set(), []
    for chain in range(target["chains"]):
        out = block.findBTerm(f"scan_out[{chain}]")
        start = block.findBTerm(f"scan_in[{chain}]")
        if out is None or start is None:
            fail(f"chain {chain} has no scan ports")
            continue
        node, length = source_of(out.getNet(), repeaters), 0
        while isinstance(node, odb.dbInst) and node.getName() in flops and node.getName() not in seen:
            seen.add(node.getName())
            length += 1
            node = source_of(node.findITerm("SI").getNet(), repeaters)
        if node != start:
            fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(length)
    if len(seen) != len(flops):
        fail(f"{len(flops) - len(seen)} scan flops lie on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    print(f"scan: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--level", choices=TARGETS, required=True)
    parser.add_argument("placed", help="placed database; 1_synth.odb is read from its folder")
    arguments = parser.parse_args()
    target = TARGETS[arguments.level]
    _, block = read(arguments.placed)
    _, synthesized = read(os.path.join(os.path.dirname(arguments.placed), "1_synth.odb"))
    check_outline(block, synthesized, target)
    check_macros(block, target)
    check_pins(block, target)
    check_layers(block, target)
    check_scan(block, target)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(f"check_floorplan: {len(problems)} problems in {arguments.placed}")
    print(f"check_floorplan: {arguments.level} clean")


main()
