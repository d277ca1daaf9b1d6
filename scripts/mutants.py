#!/usr/bin/env python3
# Planted faults for the checks
#
# draw: pick new lines and a fault for each from the fixed operator list, and
#       append them to the table. Rows are never removed or redrawn.
# run:  apply each row to a fresh copy of the tree and run its check, which
#       must fail. A row whose line has gone is reported and counts as a miss.
#       Each check also runs once on a clean copy, and a row counts as caught
#       only if its check passed there.
#
# A draw can be aimed at units (folders or files) and at lines that match a
# pattern, and the line is still drawn at random among the matching ones.
import argparse
import concurrent.futures
import fnmatch
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

FIELDS = ["id", "file", "line", "operator", "original", "mutant", "check", "note"]

# fixed operator list
def flip_equality(text):
    if "==" in text:
        return text.replace("==", "!=", 1)
    if "!=" in text:
        return text.replace("!=", "==", 1)
    return None

def swap_logic(text):
    if "&&" in text:
        return text.replace("&&", "||", 1)
    if "||" in text:
        return text.replace("||", "&&", 1)
    return None

def off_by_one(text):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", text)
    if not match:
        return None
    value = int(match.group(1)) + 1
    return text[:match.start()] + str(value) + text[match.end():]

def invert_condition(text):
    match = re.search(r"\bif \((.*)\)", text)
    if not match:
        return None
    return text[:match.start()] + f"if (!({match.group(1)}))" + text[match.end():]

def swap_plus_minus(text):
    match = re.search(r"(?<=\w|\)) ([+-]) (?=\w|\()", text)
    if not match:
        return None
    other = "-" if match.group(1) == "+" else "+"
    return text[:match.start()] + f" {other} " + text[match.end():]

def stuck_zero(text):
    match = re.search(r"<= ([^;]+);", text)
    if not match or match.group(1).strip() in ("'0", "1'b0"):
        return None
    return text[:match.start()] + "<= '0;" + text[match.end():]

def halve_frequency(text):
    match = re.search(r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", text)
    if not match:
        return None
    value = float(match.group(3)) / 2
    return text[:match.start(3)] + f"{value:g}" + text[match.end(3):]

def change_io_type(text):
    for old, new in (("LVCMOS33", "LVCMOS25"), ("LVCMOS25", "LVCMOS33"), ("LVDS", "LVCMOS25")):
        if f"IO_TYPE={old}" in text:
            return text.replace(f"IO_TYPE={old}", f"IO_TYPE={new}", 1)
    return None

def move_site(text):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', text)
    if not match:
        return None
    return text[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) + 1}"' + text[match.end():]

RTL_OPERATORS = {"flip-equality": flip_equality, "swap-logic": swap_logic, "off-by-one": off_by_one,
                 "invert-condition": invert_condition, "swap-plus-minus": swap_plus_minus,
                 "stuck-zero": stuck_zero}
CONSTRAINT_OPERATORS = {"halve-frequency": halve_frequency, "change-io-type": change_io_type,
                        "move-site": move_site}
OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}

def check_for(path):
    if path.endswith(".lpf"):
        return "python3 scripts/check_pins.py " + path
    unit = path.split("/")[1]
    runner = f"tests/unit/{unit}/run.sh"
    return f"bash {runner}" if os.path.isfile(runner) else "make --no-print-directory sim"

def read_table(path):
    if not os.path.isfile(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))

# Port and net declarations carry no logic of their own, so they are never drawn.
DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|typedef)\b[^=]*;\s*(//.*)?$")

def unit_files(paths, excludes):
    files = []
    for path in map(os.path.normpath, paths):
        if os.path.isdir(path):
            found = sorted(os.path.join(path, name) for name in os.listdir(path)
                           if name.endswith((".sv", ".lpf")))
        elif os.path.isfile(path):
            found = [path]
        else:
            sys.exit(f"mutants: no such file or folder {path}")
        files += [name for name in found if not any(fnmatch.fnmatch(name, pattern) for pattern in excludes)]
    if not files:
        sys.exit("mutants: no file to draw from")
    return files

def candidate_lines(path, pattern, taken):
    with open(path) as handle:
        lines = handle.read().split("\n")
    candidates = []
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or (path, str(number)) in taken:
            continue
        if DECLARATION.match(text) or (pattern and not pattern.search(text.split("//")[0])):
            continue
        candidates.append((number, text))
    return candidates

def draw(arguments):
    rows = read_table(arguments.table)
    chooser = random.Random(arguments.seed)
    taken = {(row["file"], row["line"]) for row in rows}
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    pattern = re.compile(arguments.match, re.I) if arguments.match else None
    files = unit_files(arguments.files, arguments.exclude)
    added = 0
    attempts = 0
    while added < arguments.count:
        attempts += 1
        if attempts > 1000:
            sys.exit(f"mutants: no applicable fault found after 1000 draws, {added} drawn")

        # draw a unit file, then a line among its candidates, then an operator
        pools = {path: candidate_lines(path, pattern, taken) for path in files}
        pools = {path: lines for path, lines in pools.items() if lines}
        if not pools:
            sys.exit(f"mutants: no line left to draw, {added} drawn")
        path = chooser.choice(sorted(pools))
        number, text = chooser.choice(pools[path])
        operators = CONSTRAINT_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        name = chooser.choice(sorted(operators))
        mutant = operators[name](text)
        if mutant is None or mutant == text:
            continue
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": name,
                     "original": text.strip(), "mutant": mutant.strip(),
                     "check": arguments.check or check_for(path), "note": ""})
        taken.add((path, str(number)))
        print(f"drawn {next_id}: {path}:{number} {name}")
        next_id += 1
        added += 1
    with open(arguments.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)

def locate(lines, row):
    # find the row's line, or the same text alone elsewhere in the file after an edit above it
    index = int(row["line"]) - 1
    if index < len(lines) and lines[index].strip() == row["original"]:
        return index
    matches = [k for k, text in enumerate(lines) if text.strip() == row["original"]]
    return matches[0] if len(matches) == 1 else None

GIT_DIR = subprocess.run(["git", "rev-parse", "--absolute-git-dir"], capture_output=True, text=True).stdout.strip()


def run_row(row, tracked, timeout, logs):
    # copy the tree and plant the fault, or leave it clean for a baseline
    work = tempfile.mkdtemp(prefix=f"mutant{row['id']}_")
    try:
        for path in tracked:
            if os.path.isfile(path):
                os.makedirs(os.path.join(work, os.path.dirname(path)), exist_ok=True)
                shutil.copy2(path, os.path.join(work, path))
        moved = ""
        if row["file"]:
            target = os.path.join(work, row["file"])
            with open(target) as handle:
                lines = handle.read().split("\n")
            index = locate(lines, row)
            if index is None:
                return "gone", f"line gone in {row['file']}:{row['line']}, counted as a miss"
            moved = "" if index + 1 == int(row["line"]) else f", line now {index + 1}"
            indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
            lines[index] = indent + row["mutant"]
            with open(target, "w") as handle:
                handle.write("\n".join(lines))
        os.makedirs(os.path.join(work, "build"), exist_ok=True)

        # run the check in the copy with its own build folder
        environment = {name: value for name, value in os.environ.items()
                       if name not in ("BUILD", "TB_BUILD", "MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
        environment["BUILD"] = os.path.join(work, "build")
        # Let checks that read earlier releases (check-fixed) find the history from the copy.
        environment["GIT_DIR"] = GIT_DIR
        start = time.time()
        log_path = os.path.join(logs, f"mutant{row['id']}.log")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(row["check"], shell=True, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                        env=environment, timeout=timeout)
            except subprocess.TimeoutExpired:
                return "timeout", f"check timed out after {timeout} s{moved}, counted as a miss, log {log_path}"
        seconds = time.time() - start
        if result.returncode != 0:
            return "failed", f"caught in {seconds:.0f} s{moved}, log {log_path}"
        return "passed", f"MISSED in {seconds:.0f} s{moved}, the check passed on the faulty copy, log {log_path}"
    finally:
        shutil.rmtree(work, ignore_errors=True)

def run(arguments):
    rows = read_table(arguments.table)
    if not rows:
        sys.exit("mutants: empty table")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    logs = os.path.abspath(arguments.logs)
    os.makedirs(logs, exist_ok=True)
    selected = []
    for row in rows:
        if arguments.only and row["id"] not in arguments.only:
            continue
        if row.get("note", "").startswith("equivalent"):
            print(f"mutant {row['id']}: listed as {row['note']}, not run")
            continue
        selected.append(row)

    # run each check once on a clean copy, then the rows, side by side
    checks = sorted({row["check"] for row in selected})
    clean = {}
    verdicts = {}
    start = time.time()
    print(f"mutants: {len(selected)} rows and {len(checks)} clean runs of their checks, {arguments.jobs} at a time",
          flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for number, check in enumerate(checks, 1):
            baseline = {"id": f"_clean{number}", "file": "", "line": "0", "check": check}
            print(f"clean run {number}: check: {check}", flush=True)
            futures[pool.submit(run_row, baseline, tracked, arguments.timeout, logs)] = baseline
        for row in selected:
            print(f"mutant {row['id']}: {row['file']}:{row['line']} {row['operator']}, check: {row['check']}",
                  flush=True)
            futures[pool.submit(run_row, row, tracked, arguments.timeout, logs)] = row
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            outcome, message = future.result()
            if not row["file"]:
                clean[row["check"]] = outcome == "passed"
                state = {"passed": "passed", "failed": "FAILED", "timeout": "TIMED OUT"}[outcome]
                print(f"clean run {row['id'][6:]}: {state} without a fault, log {message.rsplit('log ', 1)[-1]}",
                      flush=True)
                continue
            verdicts[row["id"]] = outcome
            print(f"mutant {row['id']}: {message}", flush=True)

    # a fault counts as caught only by a check that passes without it
    caught = missed = 0
    for row in selected:
        caught_here = verdicts[row["id"]] == "failed"
        if caught_here and not clean[row["check"]]:
            print(f"mutant {row['id']}: not counted as caught, its check does not pass on the clean tree", flush=True)
            caught_here = False
        if caught_here:
            caught += 1
        else:
            missed += 1
    print(f"mutants: wall time {time.time() - start:.0f} s")
    print(f"mutants: {caught} passed, {missed} failed")
    if caught < 3:
        print("mutants: fewer than three planted faults were run and caught")
        sys.exit(1)
    sys.exit(1 if missed else 0)

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
draw_parser = commands.add_parser("draw")
draw_parser.add_argument("table")
draw_parser.add_argument("--count", type=int, default=1)
draw_parser.add_argument("--seed", type=int, required=True)
draw_parser.add_argument("--match", help="draw only lines whose code matches this pattern")
draw_parser.add_argument("--exclude", action="append", default=[], help="file pattern left out of the draw")
draw_parser.add_argument("--check", help="check command for the drawn rows, by default the unit test")
draw_parser.add_argument("files", nargs="+", help="units: folders or files")
run_parser = commands.add_parser("run")
run_parser.add_argument("table")
run_parser.add_argument("--only", nargs="*")
run_parser.add_argument("--timeout", type=int, default=900)
run_parser.add_argument("-j", "--jobs", type=int, default=1)
run_parser.add_argument("--logs", default=os.path.join("build", "mutants"))
arguments = parser.parse_args()
draw(arguments) if arguments.command == "draw" else run(arguments)
