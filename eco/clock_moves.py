import sys

MOVE_PS = 0.5


def read(path):
    registers = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if len(fields) != 3:
                sys.exit(f"FAIL: unparsed line {number} of {path}: {text.strip()[:80]}")
            try:
                registers[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                sys.exit(f"FAIL: unparsed line {number} of {path}: {text.strip()[:80]}")
    if not registers:
        sys.exit(f"FAIL: no registers in {path}")
    return registers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_moves.py BEFORE AFTER")
    before, after = read(sys.argv[1]), read(sys.argv[2])
    problems = []

    missing = sorted(set(before) - set(after))
    if missing:
        problems.append(f"{len(missing)} registers of the start are gone, first {missing[0]}")

    moved = {name: after[name][0] - before[name][0] for name in before if name in after
             and abs(after[name][0] - before[name][0]) > MOVE_PS}
    added = sorted(set(after) - set(before))
    print(f"registers: {len(before)} before, {len(after)} after, {len(added)} new")
    print(f"clock arrival at FF moved by more than {MOVE_PS} ps at {len(moved)} registers")
    if moved:
        shifts = sorted(moved.values())
        print(f"  moves from {shifts[0]:+.2f} to {shifts[-1]:+.2f} ps")
        worst = min(moved, key=lambda name: after[name][1])
        print(f"  worst hold slack among them: {before[worst][1]:.2f} ps before, {after[worst][1]:.2f} ps after ({worst})")
        low_before = min(before[name][1] for name in moved)
        print(f"  lowest hold slack among them before: {low_before:.2f} ps")
    if added:
        worst = min(added, key=lambda name: after[name][1])
        print(f"  new registers: hold slack {after[worst][1]:.2f} ps at worst ({worst})")

    for name in sorted(moved) + added:
        if after[name][1] < 0:
            problems.append(f"{name} holds by {after[name][1]:.2f} ps")
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print(f"FAIL: {len(problems)} problems")
        sys.exit(1)
    print(f"PASS: every register whose clock moved, and every new one, meets hold at FF")


if __name__ == "__main__":
    main()
