import argparse
import datetime
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("handoff")
parser.add_argument("--results", required=True)
parser.add_argument("--parasitics", required=True)
parser.add_argument("--modes", default="func shift")
parser.add_argument("--corners", default="SS TT FF")
args = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True, check=True).stdout


# SOURCE
commit = git("rev-parse", "HEAD").strip()
changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
odb = os.path.join(args.results, "6_final.odb")
if not os.path.exists(odb):
    sys.exit(f"FAIL: no database at {odb}")

# EXPECTED VIEWS
# Each mode and corner has a timing model and an SDC of its own. The SPEF is one file or one a corner.
expected = ["gds/spree_lhm.gds", "lef/spree_lhm.lef", "netlist/spree_lhm.v", "netlist/spree_lhm.pg.v"]
for mode in args.modes.split():
    for corner in args.corners.split():
        expected += [f"lib/spree_lhm_{mode}_{corner}.lib", f"sdc/spree_lhm_{mode}_{corner}.sdc"]
absent = [name for name in expected if not os.path.isfile(os.path.join(args.handoff, name))]
spef = os.path.join(args.handoff, "spef")
if not (os.path.isdir(spef) and any(name.endswith(".spef") for name in os.listdir(spef))):
    absent.append("spef/*.spef")
if absent:
    sys.exit(f"FAIL: views missing from {args.handoff}: {', '.join(absent)}")

lines = [
    "Spree-LHM hand-off views",
    "",
    f"commit      {commit}",
]
if changed:
    lines.append(f"            the working tree differs from this commit in {len(changed)} files:")
    lines += [f"              {name}" for name in sorted(changed)]
lines += [
    f"layout      {os.path.abspath(odb)}",
    f"            sha256 {sha256(odb)}",
    f"parasitics  {args.parasitics}",
    f"written     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
    "",
    f"{'view':<44} {'bytes':>12}  sha256",
]

# VIEWS
# Scratch files and logs under work/ are no views.
views = []
for folder, subfolders, files in os.walk(args.handoff):
    subfolders[:] = sorted(name for name in subfolders if not (folder == args.handoff and name == "work"))
    for name in sorted(files):
        path = os.path.join(folder, name)
        relative = os.path.relpath(path, args.handoff)
        if relative != "MANIFEST.txt":
            views.append(relative)
if not views:
    sys.exit(f"FAIL: no views under {args.handoff}")
for relative in views:
    path = os.path.join(args.handoff, relative)
    lines.append(f"{relative:<44} {os.path.getsize(path):>12}  {sha256(path)}")

with open(os.path.join(args.handoff, "MANIFEST.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
models = sum(1 for name in views if name.startswith("lib/"))
print(f"manifest: {len(views)} views ({models} timing models), commit {commit[:12]}{' with local changes' if changed else ''}")
