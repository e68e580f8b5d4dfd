import re
import sys

passed = failed = 0


def judge(ok, what):
    global passed, failed
    if ok:
        passed += 1
        print("pass:", what)
    else:
        failed += 1
        print("FAIL:", what)


for path in sys.argv[1:]:
    lines = open(path).read().splitlines()
    judge("END CHECKS" in lines, f"{path}: every check ran")
    section = None
    unloaded = set()
    listing = None
    for line in lines:
        if line.startswith("UNLOADED "):
            unloaded.add(line.split()[1])
        if line in ("BEGIN SDC", "BEGIN SETUP"):
            section = line.split()[1]
            continue
        if line in ("END SDC", "END SETUP"):
            section = None
            listing = None
            continue
        if section == "SDC":
            judge(not re.search(r"\[(WARNING|ERROR)|^Error", line), f"{path}: constraints read cleanly: {line}")
        elif section == "SETUP":
            heading = re.match(r"Warning: There (?:are|is) \d+ (.*)\.", line)
            if heading:
                listing = heading.group(1)
                judge(listing.startswith("input ports missing"), f"{path}: check_setup: {line}")
            elif listing and line.startswith("  "):
                name = line.strip()
                if listing.startswith("input ports missing"):
                    judge(name in unloaded, f"{path}: {name} has an input delay or drives nothing")
                else:
                    judge(False, f"{path}: {listing}: {name}")
            elif line.strip():
                judge(False, f"{path}: check_setup: {line}")
        check = re.match(r"CHECK (.*) (-?\d+)$", line)
        if check:
            judge(check.group(2) == "0", f"{path}: {check.group(1)} is {check.group(2)}")
        if line.startswith(("SLACK ", "REGION ")):
            print(line)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
