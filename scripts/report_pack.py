#!/usr/bin/env python3
# Utilization after packing
import re
import sys

with open(sys.argv[1]) as handle:
    log = handle.read()
if re.search(r"^ERROR", log, re.M):
    sys.exit("report_pack: nextpnr reported an error")
block = re.search(r"Info: Device utilisation:\n((?:Info:\s+\S+:.*\n)+)", log)
if not block:
    sys.exit("report_pack: no utilisation section in the pack log")
for line in block.group(1).splitlines():
    match = re.match(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)", line)
    if match and int(match.group(2)):
        print(f"{match.group(1):14s} {int(match.group(2)):7d} of {int(match.group(3)):7d}")
print("pack: 1 passed, 0 failed")
