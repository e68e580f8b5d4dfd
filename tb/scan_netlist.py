#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BUFFER_HOPS = 16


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
    if sorted(chains) != list(range(16)):
        fail(f"chain list holds chains {sorted(chains)}, expected 0 to 15")
    return chains


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = CONNECTION.findall(body)
        instances[plain(name)] = {"cell": cell, "pins": {pin: plain(net) for pin, net in connections},
                                  "nets": dict(connections), "span": match.span(3)}
    return text, instances


def buffer_maps(instances):
    by_output = {}
    by_input = {}
    for name, instance in instances.items():
        if instance["cell"].startswith(("BUF", "HB")) and "A" in instance["pins"] and "Y" in instance["pins"]:
            by_output[instance["pins"]["Y"]] = instance["pins"]["A"]
            by_input.setdefault(instance["pins"]["A"], []).append(instance["pins"]["Y"])
    return by_output, by_input


def scan_flop(instances, name, index, role):
    instance = instances.get(name)
    if instance is None:
        fail(f"chain {index} {role} instance {name} is not in the netlist")
    if not instance["cell"].startswith("SDF") or "SI" not in instance["pins"]:
        fail(f"chain {index} {role} instance {name} is a {instance['cell']}, not a scan flop")
    return instance


# CHECK
def check(netlist, chains):
    _, instances = read_netlist(netlist)
    by_output, by_input = buffer_maps(instances)
    for index, chain in sorted(chains.items()):
        first = scan_flop(instances, chain["first"], index, "first")
        last = scan_flop(instances, chain["last"], index, "last")

        net = first["pins"]["SI"]
        for _ in range(BUFFER_HOPS):
            if net != f"scan_in[{index}]" and net in by_output:
                net = by_output[net]
        if net != f"scan_in[{index}]":
            fail(f"chain {index} first instance {chain['first']} SI comes from {net}, not scan_in[{index}]")

        reached = {last["pins"].get("QN", "")}
        for _ in range(BUFFER_HOPS):
            reached |= {out for net in reached for out in by_input.get(net, [])}
        if f"scan_out[{index}]" not in reached:
            fail(f"chain {index} last instance {chain['last']} does not drive scan_out[{index}]")
    print(f"SCAN chain list names match {netlist}: {len(chains)} chains, first and last instances found")


# DAMAGE
# The last flop of the chain takes its scan input from the first flop's
# scan input of the next chain, so that chain must fail and no other.
def damage(netlist, chains, index, out):
    text, instances = read_netlist(netlist)
    victim = scan_flop(instances, chains[index]["last"], index, "last")
    donor = scan_flop(instances, chains[(index + 1) % 16]["first"], (index + 1) % 16, "first")
    start, end = victim["span"]
    body = text[start:end]
    damaged, count = re.subn(r"\.SI\s*\(\s*.*?\s*\)(\s*(?:,|$))", lambda match: f".SI({donor['nets']['SI']} )"
                             + match.group(1), body, count=1, flags=re.S)
    if count != 1 or damaged == body:
        fail(f"could not reconnect SI of {chains[index]['last']}")
    with open(out, "w") as handle:
        handle.write(text[:start] + damaged + text[end:])
    print(f"SCAN damaged chain {index}: SI of {chains[index]['last']} moved from {victim['pins']['SI']} "
          f"to {donor['pins']['SI']}, written to {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "damage"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.mode == "check":
        check(args.netlist, chains)
    else:
        if not args.out:
            fail("damage needs --out")
        damage(args.netlist, chains, args.chain, args.out)


if __name__ == "__main__":
    main()
