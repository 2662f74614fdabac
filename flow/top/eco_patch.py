#!/usr/bin/env python3
"""Functional patch of a routed top from two synthesised netlists.

Writes a Tcl file, generated here and read by flow/top/eco_func.tcl, that
lists the patch's cells and their connections in the routed database's names.
"""
import argparse
import gzip
import json
import random
import re
import sys

FLOP = re.compile(r"^(DFFHQN|DFFASRHQN)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^(fake|spmv_lane)")
STATE = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fake|spmv_lane)")


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


def function_of(cell_type):
    """Cell function without drive strength or flavour, e.g. AND2x2_ASAP7_75t_L -> AND2."""
    base = re.sub(r"_ASAP7_75t_(SL|L|R)$", "", cell_type)
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", base)


def register_key(name):
    """A register's name without the suffix that names its inferred type."""
    return name.split("$")[0]


def flavourless(cell_type):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", cell_type)


def read_functions(paths, wanted):
    """Output pin functions of the wanted cells, from Liberty, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = flavourless(found.group(1)) if flavourless(found.group(1)) in wanted else None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin:
                    text = found.group(1)
                    expression = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    missing = sorted(set(wanted) - set(functions))
    if missing:
        fail(f"no Liberty function for {', '.join(missing[:5])}")
    return functions


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            module = json.load(handle)["modules"]["spmv_top"]
        self.cells = {}
        self.paths = {}
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", label)
                elif port["direction"] == "output":
                    self.outputs[label] = bit
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                continue
            hdl = cell["attributes"].get("hdlname")
            self.paths[name] = "/".join(hdl.split(" ")) if hdl else name
            if "port_directions" not in cell:
                fail(f"cell {name} of type {cell['type']} has no pin directions")
            self.cells[name] = cell
            for pin, bit in self.pins(cell):
                if self.direction(cell, pin) == "output":
                    if isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin)
                elif isinstance(bit, int):
                    self.loads.setdefault(bit, []).append((name, pin))
        self.registers = {}
        for name, cell in self.cells.items():
            if not STATE.match(cell["type"]) or GATE.match(cell["type"]):
                continue
            if not (FLOP.match(cell["type"]) or MACRO.match(cell["type"])):
                fail(f"state element {name} of type {cell['type']} is not handled")
            key = register_key(name)
            if key in self.registers or re.match(r"^_\d+_$", key.rsplit(".", 1)[-1]):
                fail(f"state element {name} has no name of its own")
            self.registers[key] = name
        self.signatures = {}
        self.values = {}

    @staticmethod
    def pins(cell):
        """(pin, bit) of every pin bit; a bus pin's bits are named as in LEF, e.g. addr_in[3]."""
        for pin, bits in cell["connections"].items():
            if len(bits) == 1:
                yield pin, bits[0]
            else:
                for index, bit in enumerate(bits):
                    yield f"{pin}[{index}]", bit

    @staticmethod
    def direction(cell, pin):
        return cell["port_directions"][pin.split("[")[0]]

    def inputs(self, name):
        cell = self.cells[name]
        return sorted((pin, bit) for pin, bit in self.pins(cell) if self.direction(cell, pin) == "input")

    def leaf(self, bit):
        """A bit that the logic starts from: a port, a constant or a state element's output."""
        if not isinstance(bit, int):
            return ("const", bit)
        source = self.driver.get(bit)
        if source is None:
            fail(f"bit {bit} has no driver")
        if source[0] == "port":
            return ("port", source[1])
        _, name, pin = source
        if STATE.match(self.cells[name]["type"]):
            return ("state", register_key(name), pin)
        return None

    def walk(self, bit, table, gate):
        """Evaluates bits bottom up without recursion; gate() combines a cell's inputs."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in table:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                table[top] = gate(None, None, leaf)
                stack.pop()
                continue
            _, name, pin = self.driver[top]
            pending = [b for _, b in self.inputs(name) if isinstance(b, int) and b not in table]
            if pending:
                stack.extend(pending)
                continue
            table[top] = gate(name, pin, None)
            stack.pop()
        return table[bit]

    def signature(self, bit):
        """A name-free description of a bit's logic back to state elements and ports.
        Buffers and inverter pairs are left out, since synthesis buffers a module's
        nets differently when another module changes."""
        def gate(name, pin, leaf):
            if leaf is not None:
                return leaf
            function = function_of(self.cells[name]["type"])
            inputs = tuple((p, self.signatures[b] if isinstance(b, int) else ("const", b))
                           for p, b in self.inputs(name))
            if function == "BUF":
                return inputs[0][1]
            if function == "INV" and inputs[0][1][:2] == ("gate", "INV"):
                return inputs[0][1][3][0][1]
            return ("gate", function, pin, inputs)
        if not isinstance(bit, int):
            return ("const", bit)
        return self.walk(bit, self.signatures, gate)

    def value(self, bit, leaves, functions, mask):
        """Simulated value of a bit for random leaf values, many patterns a word."""
        def gate(name, pin, leaf):
            if leaf is not None:
                if leaf[0] == "const":
                    return mask if leaf[1] == "1" else 0
                return leaves(leaf)
            v = {p: (self.values[b] if isinstance(b, int) else (mask if b == "1" else 0))
                 for p, b in self.inputs(name)}
            return eval(functions[flavourless(self.cells[name]["type"])][pin], {}, {"v": v}) & mask
        if not isinstance(bit, int):
            return mask if bit == "1" else 0
        return self.walk(bit, self.values, gate)

    def clock(self, name, leaves, functions, mask):
        """Root port, inversions and enable of a register's clock, through buffers and gates."""
        bit = dict(self.inputs(name))["CLK"]
        enable = mask
        inversions = 0
        for _ in range(64):
            source = self.driver.get(bit)
            if source is None:
                fail(f"the clock of {name} has no driver")
            if source[0] == "port":
                return source[1], inversions % 2, enable
            _, cell_name, pin = source
            cell_type = self.cells[cell_name]["type"]
            inputs = dict(self.inputs(cell_name))
            if GATE.match(cell_type):
                enable &= self.value(inputs["ENA"], leaves, functions, mask) \
                    | self.value(inputs["SE"], leaves, functions, mask)
                bit = inputs["CLK"]
            elif function_of(cell_type) in ("BUF", "INV"):
                inversions += function_of(cell_type) == "INV"
                bit = inputs["A"]
            else:
                fail(f"the clock of {name} passes through {cell_name} ({cell_type})")
        fail(f"the clock of {name} is deeper than 64 cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="flattened JSON of the routed design's synthesised netlist")
    parser.add_argument("new", help="flattened JSON of the new RTL's synthesised netlist")
    parser.add_argument("cells", help="the routed database's cells, one 'name master' a line")
    parser.add_argument("out", help="Tcl file to write")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file with cell functions")
    parser.add_argument("--prefix", default="eco_func", help="name stem of new cells and nets")
    parser.add_argument("--clock", action="append", default=[], metavar="NEW=OLD",
                        help="a new flop and the old register whose clock net it joins")
    parser.add_argument("--patterns", type=int, default=4096, help="simulated patterns")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)

    # the database writes a hierarchy level as '/' and escapes brackets, the
    # flattened netlist writes '.' for both levels and generate scopes
    database = {}
    names = {}
    with open(args.cells) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                fail(f"cannot read line '{line.rstrip()}' of {args.cells}")
            key = fields[0].replace("\\", "").replace("/", ".")
            database[key] = fields[1]
            names[key] = fields[0]

    wanted = {flavourless(cell["type"]) for netlist in (old, new) for cell in netlist.cells.values()
              if not STATE.match(cell["type"])}
    functions = read_functions(args.liberty, wanted)

    # Random leaf values, a quarter of the words biased towards ones and a
    # quarter towards zeros, so that wide AND and OR terms (an exponent of all
    # ones) are exercised too.
    mask = (1 << args.patterns) - 1
    generator = random.Random(1)
    leaf_values = {}

    def leaves(leaf):
        if leaf not in leaf_values:
            words = []
            for quarter in range(4):
                width = args.patterns // 4
                bits = generator.getrandbits(width)
                if quarter == 1:
                    bits |= generator.getrandbits(width) | generator.getrandbits(width)
                elif quarter == 2:
                    bits &= generator.getrandbits(width) & generator.getrandbits(width)
                words.append(bits)
            leaf_values[leaf] = sum(word << (quarter * (args.patterns // 4)) for quarter, word in enumerate(words))
        return leaf_values[leaf]

    # next state of each register in both netlists: QN follows the inverse of D when enabled
    def next_state(netlist, name):
        root, inversions, enable = netlist.clock(name, leaves, functions, mask)
        data = netlist.value(dict(netlist.inputs(name))["D"], leaves, functions, mask)
        current = leaves(("state", register_key(name), "QN"))
        others = tuple(netlist.value(bit, leaves, functions, mask)
                       for pin, bit in netlist.inputs(name) if pin not in ("CLK", "D"))
        return root, inversions, enable, ((enable & ~data) | (~enable & current)) & mask, others

    changed = []
    unproved = 0
    for key, name in sorted(new.registers.items()):
        cell = new.cells[name]
        old_name = old.registers.get(key)
        if old_name is None:
            changed.append((name, None, "D"))
            continue
        if MACRO.match(cell["type"]):
            for pin, bit in new.inputs(name):
                old_bit = dict(old.inputs(old_name)).get(pin)
                if old_bit is None or new.value(bit, leaves, functions, mask) != \
                        old.value(old_bit, leaves, functions, mask):
                    fail(f"input {pin} of the macro {name} changed, which the patch does not handle")
            continue
        before = next_state(old, old_name)
        after = next_state(new, name)
        if before[:2] != after[:2]:
            fail(f"the clock of {name} changed")
        if before[4] != after[4]:
            fail(f"the set or reset of {name} changed, which the patch does not handle")
        if before[3] != after[3]:
            if before[2] != after[2]:
                fail(f"the clock enable of {name} changed, which the patch does not handle")
            changed.append((name, old_name, "D"))
        elif new.signature(dict(new.inputs(name))["D"]) != old.signature(dict(old.inputs(old_name))["D"]):
            unproved += 1
    for key in sorted(set(old.registers) - set(new.registers)):
        fail(f"state element {old.registers[key]} is gone from the new netlist")
    for port, bit in sorted(new.outputs.items()):
        if port not in old.outputs or new.value(bit, leaves, functions, mask) != \
                old.value(old.outputs[port], leaves, functions, mask):
            fail(f"output {port} changed, which the patch does not handle")

    # old gates by what they compute
    computed = {}
    for name, cell in old.cells.items():
        if STATE.match(cell["type"]):
            continue
        for pin, bit in old.pins(cell):
            if old.direction(cell, pin) == "output" and isinstance(bit, int):
                computed.setdefault(old.signature(bit), (name, pin))

    # a bit's net in the routed database, or None where the patch computes it
    def existing(bit):
        leaf = new.leaf(bit)
        if leaf is not None:
            if leaf[0] == "port":
                return ("bterm", leaf[1])
            old_name = old.registers.get(leaf[1])
            if old_name is None:
                return None
            if old_name not in database:
                fail(f"state element {old_name} is not in the routed database")
            return ("iterm", names[old_name], leaf[2])
        match = computed.get(new.signature(bit))
        if match and match[0] in database \
                and function_of(database[match[0]]) == function_of(old.cells[match[0]]["type"]):
            return ("iterm", names[match[0]], match[1])
        return None

    new_cells = {}
    new_nets = {}
    connections = []
    flops = []

    def net_of(bit):
        if not isinstance(bit, int):
            fail("a constant in the patch, which needs a tie cell")
        found = existing(bit)
        if found:
            return found
        # the patch's own repeaters replace synthesis buffers
        source = new.driver[bit]
        if function_of(new.cells[source[1]]["type"]) == "BUF":
            return net_of(dict(new.inputs(source[1]))["A"])
        if bit not in new_nets:
            add_cell(new.driver[bit][1])
        return ("net", new_nets[bit])

    def add_cell(name):
        if name in new_cells:
            return
        cell = new.cells[name]
        path = new.paths[name]
        if FLOP.match(cell["type"]):
            new_cells[name] = (path, cell["type"])
            flops.append(name)
        else:
            stem = f"{path.rsplit('/', 1)[0]}/" if "/" in path else ""
            new_cells[name] = (f"{stem}{args.prefix}_{len(new_cells)}", cell["type"])
        for pin, bit in sorted(new.pins(cell)):
            if new.direction(cell, pin) == "output":
                if bit not in new_nets:
                    new_nets[bit] = len(new_nets)
                connections.append((name, pin, ("net", new_nets[bit])))
        for pin, bit in new.inputs(name):
            if FLOP.match(cell["type"]) and pin == "CLK":
                continue
            connections.append((name, pin, net_of(bit)))

    rewired = []
    for name, old_name, pin in changed:
        if old_name is None:
            add_cell(name)
            continue
        if old_name not in database:
            fail(f"state element {old_name} is not in the routed database")
        rewired.append((names[old_name], pin, net_of(dict(new.inputs(name))[pin])))

    # a new flop hangs on the clock net of a named old register with the same clock and enable
    twins = dict(item.split("=", 1) for item in args.clock)
    clocks = []
    for name in flops:
        key = register_key(name)
        if key not in twins:
            fail(f"no clock twin given for the new flop {key}")
        twin = old.registers.get(twins[key])
        if twin is None or twin not in database:
            fail(f"the clock twin {twins[key]} of {key} is not an old register in the database")
        if new.clock(name, leaves, functions, mask) != new.clock(new.registers[twins[key]], leaves, functions, mask):
            fail(f"{key} and {twin} differ in clock or enable in the new netlist")
        clocks.append((name, names[twin]))

    def tcl(ref):
        return "{" + " ".join("{" + str(item) + "}" for item in ref) + "}"

    with open(args.out, "w") as out:
        out.write("# generated by flow/top/eco_patch.py from the old and the new synthesised netlist\n")
        out.write("set patch_changed {\n")
        for name, old_name, pin in changed:
            out.write(f"  {{{{{new.paths[name]}}} {'new' if old_name is None else 'changed'}}}\n")
        out.write("}\nset patch_cells {\n")
        for name, (db_name, master) in new_cells.items():
            out.write(f"  {{{{{db_name}}} {master}}}\n")
        out.write("}\nset patch_connections {\n")
        for name, pin, ref in connections:
            out.write(f"  {{{{{new_cells[name][0]}}} {pin} {tcl(ref)}}}\n")
        out.write("}\nset patch_rewired {\n")
        for name, pin, ref in rewired:
            out.write(f"  {{{{{name}}} {pin} {tcl(ref)}}}\n")
        out.write("}\nset patch_clocks {\n")
        for name, twin in clocks:
            out.write(f"  {{{{{new_cells[name][0]}}} {{{twin}}}}}\n")
        out.write("}\n")
    print(f"eco_patch: {len(new.registers)} registers and macros compared over {args.patterns} patterns, "
          f"{len(changed)} changed or new, {unproved} equal in simulation but built differently")
    print(f"eco_patch: {len(new_cells)} cells ({len(flops)} flops), {len(new_nets)} nets, {len(rewired)} pins rewired")
    for name, old_name, pin in changed:
        print(f"eco_patch: {'new' if old_name is None else 'changed'} {new.paths[name]}")


if __name__ == "__main__":
    main()
