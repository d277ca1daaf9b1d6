#!/usr/bin/env python3
# Content-keyed build stage
import argparse
import hashlib
import os
import shlex
import subprocess
import sys

# split the stage options from the command at the first --
if "--" not in sys.argv:
    sys.exit("stage: usage: stage.py NAME [--inputs F...] [--outputs F...] -- COMMAND")
split = sys.argv.index("--")
parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
args = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]
shell_line = command[0] if len(command) == 1 else shlex.join(command)
if not command:
    sys.exit("stage: no command given")

# hash the command and every input's content
digest = hashlib.sha256(shell_line.encode())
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
result = subprocess.run(shell_line, shell=True)
if result.returncode != 0:
    sys.exit(f"stage {args.name}: failed with exit code {result.returncode}")
missing = [p for p in args.outputs if not os.path.exists(p)]
if missing:
    sys.exit(f"stage {args.name}: outputs missing: {' '.join(missing)}")
os.makedirs(os.path.dirname(stamp), exist_ok=True)
with open(stamp, "w") as handle:
    handle.write(key + "\n")
