import json
import os
import sys


def patched(path, source):
    copy = os.path.join(source, path)
    if not os.path.isfile(copy):
        sys.exit(f"eco/design.py: no patched copy {copy} of {path}")
    return copy


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco/design.py DESIGN_JSON SOURCE")
    design_path, source = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [patched(path, source) for path in design["files"]]
    design["bench"]["files"] = [patched(path, source) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
