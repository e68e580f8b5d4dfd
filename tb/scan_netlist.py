#!/usr/bin/env python3
import argparse
import bisect
import itertools
import re
import sys

CHAINS = 16
HOPS = 64


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# ODB escapes brackets in the chain list, and the netlist writes escaped
# identifiers, so names are compared with every backslash removed.
def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
                fail(f"chain list line {number} not understood: {line.strip()}")
            chains[int(words[1])] = {"clock": words[2], "length": int(words[3]),
                                     "first": plain(words[4]), "last": plain(words[5])}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chain list holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# NETLIST READER
# The netlist is read token by token, and any statement other than the
# header, a declaration, a simple assign or a named instance stops the check.
# Escaped names keep their backslash as net keys, so that \a[0] and bit 0 of
# bus a stay apart.
TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|([()\[\]{},;.:=])|(.)", re.S)
KINDS = (None, None, "escaped", "name", "number", "symbol", "bad")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = KINDS[match.lastindex]
            if kind == "bad":
                self.stop(match.start(), f"character {match.group()!r} not understood")
            if kind:
                self.tokens.append((kind, match.group(), match.start(), match.end()))
        self.index = 0
        self.declared = {}
        self.instances = {}
        self.assigns = {}
        self.inputs = []
        self.outputs = []
        self.parse()

    def stop(self, offset, message):
        fail(f"{self.path} line {bisect.bisect_left(self.lines, offset) + 1}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            fail(f"{self.path} ends inside a statement")
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            self.stop(token[2], f"expected {value or ' or '.join(kind)}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        return self.take(kind=("name", "escaped"))[1]

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take(kind=("number",))[1])
        self.take(":")
        low = int(self.take(kind=("number",))[1])
        self.take("]")
        return high, low

    def bits(self, name, span):
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # A reference is a net, a bit of a bus, a constant or a concatenation of
    # these, and comes back as a list of net keys. Constants keep their
    # Verilog spelling, which no net key can take.
    def reference(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            nets = self.reference()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.reference()
            self.take("}")
            return nets
        if token[0] == "number":
            self.index += 1
            return [token[1]]
        name = self.identifier()
        if name not in self.declared:
            self.stop(token[2], f"net {plain(name)} is not declared")
        span = self.declared[name]
        if self.peek()[1] == "[":
            self.take("[")
            bit = int(self.take(kind=("number",))[1])
            self.take("]")
            if span is None or not min(span) <= bit <= max(span):
                self.stop(token[2], f"bit {bit} of {plain(name)} is outside its declaration")
            return [f"{name}[{bit}]"]
        return [name] if span is None else self.bits(name, span)

    def declaration(self, direction):
        span = self.range()
        while True:
            name = self.identifier()
            self.declared[name] = span
            nets = [name] if span is None else self.bits(name, span)
            if direction == "input":
                self.inputs += nets
            elif direction == "output":
                self.outputs += nets
            elif direction == "inout":
                self.stop(self.tokens[self.index - 1][2], f"inout port {plain(name)} not supported")
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        cell = self.take(kind=("name",))
        name = plain(self.identifier())
        if name in self.instances:
            self.stop(cell[2], f"instance {name} appears twice")
        pins = {}
        spans = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind=("name",))[1]
            self.take("(")
            start = self.peek()[2]
            nets = [] if self.peek()[1] == ")" else self.reference()
            end = self.take(")")[2]
            if pin in pins:
                self.stop(cell[2], f"pin {pin} of {name} connected twice")
            pins[pin] = nets
            spans[pin] = (start, end)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = {"cell": cell[1], "pins": pins, "spans": spans, "offset": cell[2]}

    def parse(self):
        self.take("module")
        self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.index += 1
                break
            if token[1] in ("input", "output", "inout", "wire"):
                self.index += 1
                self.declaration(token[1])
            elif token[1] == "assign":
                self.index += 1
                target = self.reference()
                self.take("=")
                source = self.reference()
                self.take(";")
                if len(target) != len(source):
                    self.stop(token[2], "assign joins references of different widths")
                for left, right in zip(target, source):
                    self.assigns[left] = right
            elif token[0] == "name" and token[1] not in ("module", "reg", "always", "initial", "parameter"):
                self.instance()
            else:
                self.stop(token[2], f"statement starting with {token[1]!r} not understood")
        if self.index != len(self.tokens):
            self.stop(self.tokens[self.index][2], "text after endmodule, the netlist must be flat")


# CELL LIBRARY
# Pin directions and functions come from the simulation models of the kit's
# cells and the macros, so a cell without a model stops the check.
MODULE = re.compile(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", re.S)
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:reg\b|wire\b)?\s*(?:\[[^\]]*\])?\s*"
                       r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
ASSIGN = re.compile(r"\bassign\s+(\w+)\s*=\s*(.*?);", re.S)
UPDATE = re.compile(r"always\s*@\(\s*(?:posedge|negedge)\s+(\w+)\s*\)\s*(\w+)\s*<=\s*([^;]*);")


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, header, body in MODULE.findall(text):
            pins = {}
            for direction, names in DIRECTION.findall(header + ";" + body):
                for pin in re.split(r"\s*,\s*", names.strip()):
                    pins[pin] = direction
            assigns = {target: source.strip() for target, source in ASSIGN.findall(body)}
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            kind, through = "other", None
            if len(inputs) == 1 and outputs == ["Y"] and assigns.get("Y") == inputs[0]:
                kind, through = "buffer", inputs[0]
            elif len(inputs) == 1 and outputs == ["Y"] and assigns.get("Y") == "~" + inputs[0]:
                kind, through = "inverter", inputs[0]
            elif (name.startswith(("DHL", "DLL")) and sorted(pins) == ["CLK", "D", "Q"]
                  and re.search(r"always\s*@\(\*\)", body)):
                kind, through = "latch", "D"
            elif name.startswith("SDF"):
                kind = "scan"
            cells[name] = {"pins": pins, "kind": kind, "through": through, "body": body, "assigns": assigns}
    return cells


# A scan flop's model must load a state that, with SE at 1, depends on SI
# alone and reaches QN inverted, or the false path to D has no ground.
def check_scan_cell(name, cell):
    if sorted(cell["pins"]) != ["CLK", "D", "QN", "SE", "SI"]:
        fail(f"scan cell {name} has pins {sorted(cell['pins'])}, expected CLK D SE SI QN")
    update = UPDATE.search(cell["body"])
    if not update or update.group(1) != "CLK" or cell["assigns"].get("QN") != update.group(2):
        fail(f"scan cell {name}: model has no clocked state driving QN")
    expression = update.group(3)
    if not re.fullmatch(r"[\s()~&|^]*(?:(?:D|SE|SI)[\s()~&|^]*)*", expression):
        fail(f"scan cell {name}: next state {expression!r} not understood")
    for d, se, si in itertools.product((0, 1), repeat=3):
        value = eval(expression, {"__builtins__": {}}, {"D": d, "SE": se, "SI": si}) & 1
        if se and value != 1 - si:
            fail(f"scan cell {name}: with SE=1, D={d} and SI={si} the next QN is {value}, not {1 - si}")


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.instances = netlist.instances
        self.cells = cells
        self.drivers = {}
        for net in netlist.inputs:
            self.drive(net, ("port", net), 0)
        for target, source in netlist.assigns.items():
            self.drive(target, ("assign", source), 0)
        for name, instance in self.instances.items():
            cell = cells.get(instance["cell"])
            if cell is None:
                netlist.stop(instance["offset"], f"cell {instance['cell']} of {name} has no model")
            for pin, nets in instance["pins"].items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    netlist.stop(instance["offset"], f"{instance['cell']} has no pin {pin} ({name})")
                if direction == "output":
                    for net in nets:
                        if net[0].isdigit():
                            netlist.stop(instance["offset"], f"output {pin} of {name} tied to {net}")
                        self.drive(net, ("pin", name, pin), instance["offset"])
        self.flops = [name for name, instance in self.instances.items() if instance["cell"].startswith("SDF")]
        for cell in sorted({self.instances[name]["cell"] for name in self.flops}):
            check_scan_cell(cell, cells[cell])

    def drive(self, net, driver, offset):
        if net in self.drivers:
            self.netlist.stop(offset, f"net {plain(net)} has two drivers")
        self.drivers[net] = driver

    def net(self, name, pin):
        nets = self.instances[name]["pins"].get(pin)
        if nets is None or len(nets) != 1:
            fail(f"{pin} of {name} is not connected to exactly one net")
        return nets[0]

    # Walks back from a net through the given cell kinds and returns the
    # driver it ends on, with the cells passed.
    def source(self, net, kinds, what):
        passed = []
        for _ in range(HOPS):
            if net[0].isdigit():
                return ("constant", net), passed
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"{what}: net {plain(net)} has no driver")
            if driver[0] == "port":
                return driver, passed
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, name, pin = driver
            cell = self.instances[name]["cell"]
            kind = self.cells[cell]["kind"]
            if kind == "scan" and pin == "QN":
                return ("flop", name), passed
            if kind not in kinds:
                return ("cell", f"{cell} {name} pin {pin}"), passed
            net = self.net(name, self.cells[cell]["through"])
            passed.append(name)
        fail(f"{what}: more than {HOPS} cells back from {plain(net)}")


def describe(source):
    if source[0] == "port":
        return plain(source[1])
    if source[0] == "flop":
        return f"QN of {source[1]}"
    return source[1]


def cell_list(design, names):
    counts = {}
    for name in names:
        cell = design.instances[name]["cell"]
        counts[cell] = counts.get(cell, 0) + 1
    return ", ".join(f"{counts[cell]} {cell}" for cell in sorted(counts))


# CHECK
def check(path, chains, cell_paths):
    netlist = Netlist(path)
    design = Design(netlist, read_cells(cell_paths))
    flops = design.flops
    if not flops:
        fail(f"no scan flops in {path}")

    # CHAIN LINKS
    chain_kinds = ("buffer", "inverter", "latch")
    fed = {}
    links = set()
    for name in flops:
        source, passed = design.source(design.net(name, "SI"), chain_kinds, f"SI of {name}")
        links.update(passed)
        if source[0] == "port" and not re.fullmatch(r"scan_in\[\d+\]", source[1]):
            fail(f"flop {name}: SI comes from port {plain(source[1])}, not a scan input")
        if source[0] in ("constant", "cell"):
            fail(f"flop {name}: SI comes from {describe(source)}, not a scan flop or scan input")
        fed.setdefault(source, []).append(name)
    ends = {}
    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        if port not in netlist.outputs:
            fail(f"chain {index}: the netlist has no output {port}")
        source, passed = design.source(port, chain_kinds, port)
        links.update(passed)
        if source[0] != "flop":
            fail(f"chain {index}: {port} comes from {describe(source)}, not a scan flop")
        ends.setdefault(source, []).append(index)

    # CHAIN WALK
    chain_of = {}
    for index, listed in sorted(chains.items()):
        start = ("port", f"scan_in[{index}]")
        if len(fed.get(start, [])) != 1:
            fail(f"chain {index}: scan_in[{index}] feeds {len(fed.get(start, []))} scan flops, expected 1")
        name = fed[start][0]
        first = name
        count = 0
        while True:
            if name in chain_of:
                fail(f"chain {index}: flop {name} is already on chain {chain_of[name]}")
            chain_of[name] = index
            count += 1
            link = ("flop", name)
            after = fed.get(link, [])
            out = ends.get(link, [])
            if len(after) + len(out) > 1:
                fail(f"chain {index}: QN of flop {name} feeds {len(after)} scan inputs and "
                     f"{len(out)} scan outputs, the chain forks")
            if out:
                if out[0] != index:
                    fail(f"chain {index}: flop {name} drives scan_out[{out[0]}]")
                break
            if not after:
                fail(f"chain {index}: walk from scan_in[{index}] stops at flop {name} after {count} flops, "
                     f"its QN reaches neither a scan input nor scan_out[{index}]")
            name = after[0]
        if count != listed["length"] or first != listed["first"] or name != listed["last"]:
            fail(f"chain {index}: walked {count} flops from {first} to {name}, the chain list gives "
                 f"{listed['length']} from {listed['first']} to {listed['last']}")
    for name in flops:
        if name not in chain_of:
            fail(f"flop {name} lies on none of the {CHAINS} chains")

    # SCAN ENABLE
    tree = set()
    for name in flops:
        source, passed = design.source(design.net(name, "SE"), ("buffer",), f"SE of {name}")
        if source != ("port", "scan_en"):
            fail(f"flop {name}: SE comes from {describe(source)}, not through buffers from scan_en")
        tree.update(passed)

    print(f"SCAN chain list names match {path}: {len(chains)} chains, walked from scan_in to scan_out")
    print(f"SCAN chain links: {len(links)} cells between scan ports and flops ({cell_list(design, links)})")
    print(f"SCAN scan_en tree: {len(tree)} buffers ({cell_list(design, tree)})")
    print(f"SCAN {CHAINS} chains hold {len(chain_of)} of {len(flops)} scan flops; "
          f"{len(flops)} SE pins driven from scan_en")


# DAMAGE
def replace(netlist, name, pin, expression, out):
    instance = netlist.instances[name]
    start, end = instance["spans"][pin]
    with open(out, "w") as handle:
        handle.write(netlist.text[:start] + expression + netlist.text[end:])


def scan_flop(netlist, name, index, role):
    instance = netlist.instances.get(name)
    if instance is None:
        fail(f"chain {index} {role} instance {name} is not in the netlist")
    if not instance["cell"].startswith("SDF") or "SI" not in instance["pins"]:
        fail(f"chain {index} {role} instance {name} is a {instance['cell']}, not a scan flop")
    return instance


# The last flop of the chain takes its scan input from the first flop's
# scan input of the next chain, so that chain must fail and no other.
def damage(path, chains, index, out):
    netlist = Netlist(path)
    victim = chains[index]["last"]
    donor = chains[(index + 1) % CHAINS]["first"]
    scan_flop(netlist, victim, index, "last")
    start, end = scan_flop(netlist, donor, (index + 1) % CHAINS, "first")["spans"]["SI"]
    replace(netlist, victim, "SI", netlist.text[start:end], out)
    print(f"SCAN damaged chain {index}: SI of {victim} moved to the scan input of {donor}, written to {out}")


# The last flop of the chain has its SE tied low. Only the flop's name is
# printed, for the make target to match against the check's failure.
def damage_se(path, chains, index, out):
    netlist = Netlist(path)
    victim = chains[index]["last"]
    scan_flop(netlist, victim, index, "last")
    replace(netlist, victim, "SE", "1'b0", out)
    print(victim)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "damage", "damage-se"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--cells", nargs="+", help="simulation models of the cells and macros")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.mode == "check":
        if not args.cells:
            fail("check needs --cells")
        check(args.netlist, chains, args.cells)
    elif not args.out:
        fail(f"{args.mode} needs --out")
    elif args.mode == "damage":
        damage(args.netlist, chains, args.chain, args.out)
    else:
        damage_se(args.netlist, chains, args.chain, args.out)


if __name__ == "__main__":
    main()
