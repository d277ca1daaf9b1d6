#!/usr/bin/env python3
# Content-keyed build stage
import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    sys.exit("stage: no command given")

# hash the command and every input's content
digest = hashlib.sha256(" ".join(command).encode())
for path in sorted(set(args.inputs)):
    if not os.path.isfile(path):
        sys.exit(f"stage {args.name}: missing input {path}")
    digest.update(path.encode())
    with open(path, "rb") as handle:
        digest.update(handle.read())
key = digest.hexdigest()

stamp = os.path.join("build", "stamps", args.name)
if os.path.isfile(stamp) and all(os.path.exists(p) for p in args.outputs):
    with open(stamp) as handle:
        if handle.read().strip() == key:
            print(f"stage {args.name}: inputs unchanged, kept")
            sys.exit(0)

# run the stage and record its key only on success
print(f"stage {args.name}: running", flush=True)
if os.path.isfile(stamp):
    os.remove(stamp)
result = subprocess.run(" ".join(command), shell=True)
if result.returncode != 0:
    sys.exit(f"stage {args.name}: failed with exit code {result.returncode}")
missing = [p for p in args.outputs if not os.path.exists(p)]
if missing:
    sys.exit(f"stage {args.name}: outputs missing: {' '.join(missing)}")
os.makedirs(os.path.dirname(stamp), exist_ok=True)
with open(stamp, "w") as handle:
    handle.write(key + "\n")
