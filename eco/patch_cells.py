import json
import sys

BUFFER_PREFIX = "BUFx2_ASAP7_75t_"


def fail(message):
    sys.exit(f"eco/patch_cells.py: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: patch_cells.py NETLIST_JSON TOP")
    with open(sys.argv[1]) as handle:
        modules = json.load(handle)["modules"]
    if sys.argv[2] not in modules:
        fail(f"no module {sys.argv[2]} in {sys.argv[1]}")
    module = modules[sys.argv[2]]

    # PORT BITS
    port_of = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, str):
                fail(f"port {name} bit {index} is the constant {bit}")
            label = f"port:{name}[{index}]" if len(port["bits"]) > 1 else f"port:{name}"
            if bit in port_of:
                fail(f"ports {port_of[bit]} and {label} are one net")
            port_of[bit] = label

    # OUTPUT BUFFERS
    cells = module["cells"]
    joined = {}
    for name, cell in cells.items():
        if cell["type"].startswith(BUFFER_PREFIX):
            (source,) = cell["connections"]["A"]
            (target,) = cell["connections"]["Y"]
            if target not in port_of or source in port_of:
                fail(f"buffer {name} is not between an inner net and an output port")
            joined[source] = target

    def net(bit):
        if isinstance(bit, str):
            fail(f"a cell pin is tied to the constant {bit}")
        bit = joined.get(bit, bit)
        return port_of.get(bit, f"n{bit}")

    entries = []
    for name, cell in sorted(cells.items()):
        if cell["type"].startswith(BUFFER_PREFIX):
            continue
        if not cell["type"].endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            fail(f"cell {name} is {cell['type']}, not a mapped ASAP7 cell")
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                fail(f"pin {name}/{pin} has {len(bits)} bits")
            pins += [pin, net(bits[0])]
        entries.append("{%s} %s {%s}" % (name.lstrip("\\"), cell["type"], " ".join(pins)))
    print("\n".join(entries))


if __name__ == "__main__":
    main()
