#!/usr/bin/env python3
# Planted faults for the checks
#
# draw: pick new lines and a fault for each from the fixed operator list, and
#       append them to the table. Rows are never removed or redrawn.
# run:  apply each row to a fresh copy of the tree and run its check, which
#       must fail. A row whose line has gone is reported and counts as a miss.
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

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

def draw(arguments):
    rows = read_table(arguments.table)
    chooser = random.Random(arguments.seed)
    taken = {(row["file"], row["line"]) for row in rows}
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    files = arguments.files
    added = 0
    while added < arguments.count:
        path = chooser.choice(files)
        operators = CONSTRAINT_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        with open(path) as handle:
            lines = handle.read().split("\n")
        number = chooser.randrange(len(lines))
        text = lines[number]
        if (path, str(number + 1)) in taken or text.strip().startswith("//") or not text.strip():
            continue
        name = chooser.choice(sorted(operators))
        mutant = operators[name](text)
        if mutant is None or mutant == text:
            continue
        rows.append({"id": str(next_id), "file": path, "line": str(number + 1), "operator": name,
                     "original": text.strip(), "mutant": mutant.strip(), "check": check_for(path),
                     "note": ""})
        taken.add((path, str(number + 1)))
        print(f"drawn {next_id}: {path}:{number + 1} {name}")
        next_id += 1
        added += 1
    with open(arguments.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)

def run(arguments):
    rows = read_table(arguments.table)
    if not rows:
        sys.exit("mutants: empty table")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    caught = missed = 0
    for row in rows:
        if arguments.only and row["id"] not in arguments.only:
            continue
        if row.get("note", "").startswith("equivalent"):
            print(f"mutant {row['id']}: listed as {row['note']}, not run")
            continue
        work = tempfile.mkdtemp(prefix=f"mutant{row['id']}_")
        for path in tracked:
            if os.path.isfile(path):
                os.makedirs(os.path.join(work, os.path.dirname(path)), exist_ok=True)
                shutil.copy2(path, os.path.join(work, path))
        target = os.path.join(work, row["file"])
        with open(target) as handle:
            lines = handle.read().split("\n")
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            print(f"mutant {row['id']}: line gone in {row['file']}:{row['line']}, counted as a miss")
            missed += 1
            continue
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["mutant"]
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        os.makedirs(os.path.join(work, "build"), exist_ok=True)
        print(f"mutant {row['id']}: {row['file']}:{row['line']} {row['operator']}, running: {row['check']}", flush=True)
        try:
            result = subprocess.run(row["check"], shell=True, cwd=work, capture_output=True, text=True,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            print(f"mutant {row['id']}: check timed out, counted as a miss")
            missed += 1
            continue
        if result.returncode != 0:
            print(f"mutant {row['id']}: caught")
            caught += 1
        else:
            print(f"mutant {row['id']}: MISSED, the check passed on the faulty copy")
            missed += 1
        shutil.rmtree(work, ignore_errors=True)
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
draw_parser.add_argument("files", nargs="+")
run_parser = commands.add_parser("run")
run_parser.add_argument("table")
run_parser.add_argument("--only", nargs="*")
run_parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()
draw(arguments) if arguments.command == "draw" else run(arguments)
