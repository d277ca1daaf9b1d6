#!/usr/bin/env python3
# Continuous integration driver
import re
import subprocess
import sys
import time

STEPS = ["lint", "model-test", "unit", "sim", "synth", "pack", "mutants"]
COUNT = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed", re.M)

passed = failed = 0
broken = []
start = time.time()
for step in STEPS:
    print(f"=== {step} ({time.time() - start:.0f} s)", flush=True)
    process = subprocess.Popen(["make", "--no-print-directory", step], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    output = []
    for line in process.stdout:
        print(line, end="", flush=True)
        output.append(line)
    code = process.wait()
    counts = COUNT.findall("".join(output))
    step_passed = sum(int(p) for p, _ in counts)
    step_failed = sum(int(f) for _, f in counts)

    # count a step without its own tally as one check
    if not counts:
        step_passed, step_failed = (1, 0) if code == 0 else (0, 1)
    if code != 0 and step_failed == 0:
        step_failed = 1
    passed += step_passed
    failed += step_failed
    if code != 0:
        broken.append(step)
    print(f"=== {step}: exit {code}, {step_passed} passed, {step_failed} failed", flush=True)

print(f"=== steps failed: {' '.join(broken) if broken else 'none'} ({time.time() - start:.0f} s)")
print(f"ci: {passed} passed, {failed} failed")
sys.exit(1 if failed or broken else 0)
