#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
STATE_GROUPS = {"ff", "latch"}


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_files(lib_dir):
    files = []
    for threshold in FLAVOURS:
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")))
            if len(found) != 1:
                fail(f"expected one TT Liberty file for {group} {threshold}, found {len(found)}")
            files.append(found[0])
    return files


# LIBERTY READER
# Some attributes in the kit's files lack the closing semicolon, so a value
# ends at the end of its line.
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*)')


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    # Table rows carry no structure and make up most of each file.
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith('"'))
    cells = {}
    stack = []
    for match in TOKEN.finditer(text):
        group, argument, attribute, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells[name] = {"pins": {}, "state": {}}
            elif len(stack) == 3 and stack[1][0] == "cell":
                if group == "pin":
                    cell["pins"][name] = {}
                elif group in STATE_GROUPS or group == "statetable":
                    cell["state"][group] = {"variables": [word.strip() for word in name.split(",")]}
        elif attribute:
            if len(stack) != 3 or stack[1][0] != "cell":
                continue
            value = value.strip().rstrip(";").strip().strip('"')
            if stack[2][0] == "pin" and attribute in ("direction", "function"):
                cell["pins"][stack[2][1]][attribute] = value
            elif stack[2][0] in cell["state"]:
                cell["state"][stack[2][0]][attribute] = value
        elif stack:
            stack.pop()
        else:
            fail(f"unbalanced groups in {path}")
    if stack:
        fail(f"unbalanced groups in {path}")
    return cells


def verilog_expression(function):
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    if not re.fullmatch(r"[\w\s!*+()^]+", function):
        fail(f"cannot convert function {function!r}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def ports(name, pins):
    inputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "output")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    return lines, outputs


# Each output is one continuous assignment, which keeps the event count per
# cell low in a netlist where every flop toggles during shift.
def combinational_module(name, pins):
    lines, outputs = ports(name, pins)
    lines += [f"  assign {pin} = {verilog_expression(pins[pin]['function'])};" for pin in outputs]
    lines.append("endmodule\n")
    return "\n".join(lines)


# One register per cell holds the first state variable. The second is its
# complement, which is wrong only while clear and preset are both asserted.
def state_module(name, pins, kind, group):
    lines, outputs = ports(name, pins)
    first, second = group["variables"]
    lines.append(f"  reg {first};")

    events = []
    branches = []
    for attribute, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if attribute in group:
            lines.append(f"  wire {attribute} = {verilog_expression(group[attribute])};")
            events.append(f"posedge {attribute}")
            branches.append(f"if ({attribute}) {first} <= {value};")
    if len(branches) == 2 and group.get("clear_preset_var1") != "L":
        fail(f"{name} sets {first} to {group.get('clear_preset_var1')} under clear and preset")

    if kind == "ff":
        clock = group["clocked_on"].replace(" ", "")
        if clock.lstrip("!") not in pins:
            fail(f"{name} is clocked on {clock}")
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines.append(f"  always @({' or '.join([edge] + events)})")
        update = f"{first} <= {verilog_expression(group['next_state'])};"
    else:
        lines.append("  always @(*)")
        update = f"if ({verilog_expression(group['enable'])}) {first} <= {verilog_expression(group['data_in'])};"
    lines.append("    " + " else ".join(branches + [update]))

    for pin in outputs:
        function = pins[pin].get("function", "")
        if function not in (first, second):
            fail(f"{name} output {pin} has function {function!r}")
        lines.append(f"  assign {pin} = {first if function == first else '~' + first};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def physical_cells(lef_dir):
    names = []
    for flavour in FLAVOURS.values():
        found = glob.glob(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
        if len(found) != 1:
            fail(f"expected one cell LEF for flavour {flavour}, found {len(found)}")
        macro = None
        pins = {}
        with open(found[0]) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = set()
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pins[macro].add(words[1])
        names += [name for name, pin_set in pins.items() if pin_set <= {"VDD", "VSS"}]
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--icg", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)

    # SORT CELLS
    libs = liberty_files(os.path.join(args.platform, "lib", "NLDM"))
    modules = {}
    gates = set()
    for lib in libs:
        for name, cell in read_cells(lib).items():
            if "statetable" in cell["state"]:
                gates.add(name)
            elif cell["state"]:
                if len(cell["state"]) != 1:
                    fail(f"{name} has {len(cell['state'])} state groups")
                kind, group = next(iter(cell["state"].items()))
                modules[name] = state_module(name, cell["pins"], kind, group)
            elif any(data.get("direction") == "output" for data in cell["pins"].values()):
                missing = [pin for pin, data in cell["pins"].items()
                           if data.get("direction") == "output" and "function" not in data]
                if missing:
                    fail(f"{name} has no function on {' '.join(missing)}")
                modules[name] = combinational_module(name, cell["pins"])

    # CLOCK GATES
    # The kit's ICG cells are described by a statetable, so every drive and
    # flavour reuses the project's ICGx2_ASAP7_75t_R model under its own name.
    with open(args.icg) as handle:
        icg_text = handle.read()
    if "module ICGx2_ASAP7_75t_R" not in icg_text:
        fail(f"{args.icg} does not define ICGx2_ASAP7_75t_R")

    # PHYSICAL CELLS
    known = set(modules) | gates
    empty = [name for name in physical_cells(os.path.join(args.platform, "lef")) if name not in known]

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(modules):
            handle.write(modules[name])
        for name in sorted(gates):
            handle.write(icg_text.replace("module ICGx2_ASAP7_75t_R", f"module {name}"))
        for name in empty:
            handle.write(f"module {name};\nendmodule\n")
    print(f"cell_models: {len(modules)} logic, {len(gates)} clock gate and {len(empty)} empty cells in {args.out}")


if __name__ == "__main__":
    main()
