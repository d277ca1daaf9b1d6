#!/usr/bin/env python3
# Timing summary over the place-and-route seeds
import os
import sys

folder, seeds = sys.argv[1], sys.argv[2:]
met = []
for seed in seeds:
    summary = os.path.join(folder, f"seed{seed}", "summary.txt")
    if not os.path.isfile(summary):
        print(f"seed {seed}: no timing summary, the run failed before reporting")
        continue
    with open(summary) as handle:
        text = handle.read()
    failed = "FAILED" in text or "hold violations reported: 0" not in text or "nextpnr reported an error" in text
    print(f"seed {seed}: {'timing FAILED' if failed else 'every clock met, no hold violation'}")
    if not failed:
        met.append(seed)

# the committed seed and at least one other must meet timing
committed = seeds[0]
ok = committed in met and len(met) >= 2
print(f"seeds: {len(met)} passed, {len(seeds) - len(met)} failed")
sys.exit(0 if ok else 1)
