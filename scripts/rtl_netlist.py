import glob
import json
import os
import subprocess

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIBRARIES = ["asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "fakeram_256x64.lib", "fakeregfile_64x64.lib",
                 "fakeregfile_128x64.lib", "fakeram7_256x32.lib"]
YOSYS_SECONDS = 600

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
DATA_PINS = ("D", "EN", "SRST")
# outputs that follow their inputs bit for bit; every other cell is taken as all inputs to all outputs
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
UNHANDLED = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2", "$anyseq", "$anyconst"}


class ReadError(Exception):
    pass


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    return int(value, 2) if set(value) <= {"0", "1"} and value else 0


# Yosys read of one level's RTL, flattened, with the kit cells, the macros and
# any level named in blackboxes left as black boxes
def read(level, root, folder, blackboxes=()):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    libraries = [os.path.join(kit, name) for name in KIT_LIBRARIES]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        raise ReadError(f"cannot read {', '.join(missing)} (is FLOW_HOME set?)")
    with open(os.path.join(PROJECT, "designs", f"{level}.json")) as stream:
        patterns = json.load(stream)["files"]
    files = []
    for pattern in patterns:
        matched = sorted(glob.glob(os.path.join(root, pattern)))
        if not matched:
            raise ReadError(f"{pattern} matches no file under {root}")
        files += [path for path in matched if path not in files]

    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, f"{level}.json")
    log = os.path.join(folder, f"{level}.yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    options = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    script = "\n".join([
        f"read_liberty -lib {' '.join(libraries)}",
        f"read_slang {' '.join(files)} --top {level} {options}",
        f"hierarchy -check -top {level}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ])
    try:
        run = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True,
                             timeout=YOSYS_SECONDS)
    except FileNotFoundError:
        raise ReadError("yosys is not on the path")
    except subprocess.TimeoutExpired:
        raise ReadError(f"yosys ran past {YOSYS_SECONDS} s, see {log}")
    if run.returncode:
        try:
            with open(log) as stream:
                errors = [line for line in stream.read().splitlines() if "error" in line.lower()]
        except OSError:
            errors = []
        raise ReadError(f"yosys failed, see {log}:\n" + "\n".join(errors[-10:] or [run.stderr[-2000:]]))
    try:
        with open(netlist) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        raise ReadError(f"cannot read {netlist} ({error})")
    if level not in design.get("modules", {}):
        raise ReadError(f"{netlist} holds no module {level}")
    return Netlist(design, level)


class Netlist:
    def __init__(self, design, level):
        module = design["modules"][level]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[bit] = (name, label)

        # driver of every bit, and the stateful cells by kind
        self.drivers = {}
        self.flops = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in UNHANDLED or kind.startswith("$_"):
                raise ReadError(f"cell {name} of type {kind} is not handled")
            if kind in FLOPS:
                self.flops.append(Flop(name, cell, self.netnames))
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, pin, index)
            if cell["connections"] and not cell.get("port_directions"):
                raise ReadError(f"cell {name} of type {kind} has no port directions")
        self.flop_of_bit = {bit: flop for flop in self.flops for bit in flop.q if isinstance(bit, int)}
        self.sources = {}

    # every clocked element as (label, clock bit, data bits, asynchronous bits,
    # output bits); memory write ports and registered read ports count with the flops
    def registers(self):
        found = [(flop.label(), flop.clock, flop.data, sorted({bit for bits in flop.asynchronous for bit in bits}),
                  flop.q) for flop in self.flops]
        for name, cell in self.cells.items():
            connections = cell["connections"]
            memory = cell["parameters"].get("MEMID", "").lstrip("\\")
            if cell["type"] == "$memwr_v2":
                if not parameter(cell, "CLK_ENABLE"):
                    raise ReadError(f"memory write port {name} of {memory} has no clock")
                found.append((f"{memory} write port {name}", connections["CLK"][0],
                              connections["ADDR"] + connections["DATA"] + connections["EN"], [], []))
            elif cell["type"] == "$memrd_v2" and parameter(cell, "CLK_ENABLE"):
                found.append((f"{memory} read port {name}", connections["CLK"][0],
                              connections["ADDR"] + connections["EN"] + connections["SRST"],
                              [bit for bit in connections["ARST"] if isinstance(bit, int)], connections["DATA"]))
        return found

    def port_bits(self, name):
        return [bit for bit, (port, _) in self.ports.items() if port == name]

    # the flop outputs, ports, black-box outputs and memories that a bit
    # depends on through combinational cells, as (kind, name, bit)
    def cone(self, bits):
        found = set()
        for bit in bits:
            found |= self.sources_of(bit)
        return found

    def sources_of(self, start):
        if not isinstance(start, int):
            return set()
        # iterative walk, since cones can run thousands of cells deep
        stack = [start]
        expanding = set()
        while stack:
            bit = stack[-1]
            if bit in self.sources:
                stack.pop()
                continue
            inputs, leaves = self.fanin(bit)
            pending = [input for input in inputs if isinstance(input, int) and input not in self.sources]
            if pending and bit not in expanding:
                looped = [input for input in pending if input in expanding]
                if looped:
                    raise ReadError(f"combinational loop through {self.bit_name(looped[0])}")
                expanding.add(bit)
                stack.extend(pending)
                continue
            found = set(leaves)
            for input in inputs:
                if isinstance(input, int):
                    found |= self.sources[input]
            self.sources[bit] = found
            expanding.discard(bit)
            stack.pop()
        return self.sources[start]

    # the input bits behind a bit, and the sources that it reaches at once
    def fanin(self, bit):
        if bit in self.flop_of_bit:
            return [], {("flop", self.flop_of_bit[bit].bit_name(bit), bit)}
        if bit in self.ports:
            return [], {("port", self.ports[bit][1], bit)}
        if bit not in self.drivers:
            return [], {("undriven", self.bit_name(bit), bit)}
        name, pin, index = self.drivers[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if not kind.startswith("$"):
            return [], {("black box", f"{name}.{pin}", bit)}
        if kind == "$memrd_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            if parameter(cell, "CLK_ENABLE"):
                return [], {("memory read register", f"{memory}[{index}]", bit)}
            return connections["ADDR"] + connections["EN"], {("memory", memory, None)}
        inputs = {pin: bits for pin, bits in connections.items() if cell["port_directions"].get(pin) == "input"}
        if kind in BITWISE:
            picked = []
            for pin, bits in inputs.items():
                if pin == "S":
                    picked += bits
                elif bits:
                    picked.append(bits[index] if index < len(bits) else bits[-1])
            return picked, set()
        if kind == "$pmux":
            width = len(connections["Y"])
            return [connections["A"][index]] + connections["S"] + connections["B"][index::width], set()
        return [bit for bits in inputs.values() for bit in bits], set()

    def bit_name(self, bit):
        for name, net in self.netnames.items():
            if not net.get("hide_name") and bit in net["bits"]:
                if len(net["bits"]) == 1:
                    return name
                return f"{name}[{net['bits'].index(bit) + net.get('offset', 0)}]"
        return f"net {bit}"

    # the clock port behind a clock pin, through the kit's clock gates
    def clock_port(self, bit):
        for _ in range(64):
            if bit in self.ports:
                return self.ports[bit][0]
            if bit not in self.drivers:
                raise ReadError(f"clock net {self.bit_name(bit)} has no driver")
            name, pin, _ = self.drivers[bit]
            cell = self.cells[name]
            if not (cell["type"].startswith("ICG") and pin == "GCLK"):
                raise ReadError(f"clock net {self.bit_name(bit)} is driven by {name} ({cell['type']})")
            bit = cell["connections"]["CLK"][0]
        raise ReadError(f"clock net {self.bit_name(bit)} does not reach a port")


class Flop:
    def __init__(self, name, cell, netnames):
        connections = cell["connections"]
        self.q = connections["Q"]
        self.clock = connections["CLK"][0]
        self.data = [bit for pin in DATA_PINS for bit in connections.get(pin, [])]
        self.name = name[len("$driver$"):] if name.startswith("$driver$") else name
        if not name.startswith("$driver$"):
            for net_name, net in netnames.items():
                if not net.get("hide_name") and net["bits"] == self.q:
                    self.name = net_name
                    break
        self.offset = netnames.get(self.name, {}).get("offset", 0)

        # asynchronous pins by output bit; a constant pin never acts
        width = len(self.q)
        shared = [bit for pin in ("ARST", "ALOAD") for bit in connections.get(pin, [])]
        self.asynchronous = []
        for index in range(width):
            own = [connections[pin][index] for pin in ("SET", "CLR", "AD") if pin in connections]
            bits = shared + own
            self.asynchronous.append([bit for bit in bits if isinstance(bit, int)])

    def bit_name(self, bit):
        index = self.q.index(bit)
        return self.name if len(self.q) == 1 else f"{self.name}[{index + self.offset}]"

    def label(self):
        if len(self.q) == 1:
            return self.name
        return f"{self.name}[{len(self.q) - 1 + self.offset}:{self.offset}]"


def read_list(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path} ({error})")
    return [(number, line.split("#")[0].strip()) for number, line in enumerate(lines, 1)
            if line.split("#")[0].strip()]
