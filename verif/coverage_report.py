#!/usr/bin/env python3
# RTL line coverage report
import argparse
import collections
import re
import sys
from pathlib import Path

ASSERTION = re.compile(r"^\s*(?:else\s+)?\$(?:error|fatal|warning)\b")
FUNCTION = re.compile(r"^\s*function\s+(?:automatic\s+)?(?:[\w:\[\]\s-]*?\s)?(\w+)\s*\(")
CONSTANT = re.compile(r"^\s*(?:localparam|parameter)\b")


def points(path):
    merged = collections.Counter()
    for line in open(path, encoding="latin-1"):
        if not line.startswith("C '"):
            continue
        key, count = line[3:].rstrip("\n").rsplit("' ", 1)
        fields = dict(item.split("\x02", 1) for item in key.split("\x01") if item)
        if fields.get("t") != "line":
            continue
        span = fields.get("S", fields["l"])
        merged[(fields["f"], fields["l"], fields["n"], span)] += int(count)
    return merged


def lines_of(span):
    for part in span.split(","):
        first, _, last = part.partition("-")
        yield from range(int(first), int(last or first) + 1)


def ranges(numbers):
    numbers = sorted(numbers)
    start = previous = numbers[0]
    for number in numbers[1:]:
        if number != previous + 1:
            yield start, previous
            start = number
        previous = number
    yield start, previous


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("coverage")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--largest", type=int, default=25)
    args = parser.parse_args()
    rtl = Path(args.rtl).resolve()

    # Gather hit counts per source line, keeping a line uncovered if any point on it is unhit
    status = collections.defaultdict(dict)
    for (name, _, _, span), count in points(args.coverage).items():
        path = Path(name).resolve()
        if rtl not in path.parents:
            continue
        for number in lines_of(span):
            status[path][number] = status[path].get(number, True) and count > 0
    if not status:
        sys.exit("coverage_report: no RTL line points in " + args.coverage)

    # Leave out assertion failure messages, which a correct design never reaches
    sources = {path: path.read_text().split("\n") for path in rtl.rglob("*.sv")}
    excluded = collections.Counter()
    for path, lines in status.items():
        for number in list(lines):
            if not lines[number] and ASSERTION.match(sources[path][number - 1]):
                del lines[number]
                excluded["assertion message"] += 1

    # Leave out functions that only constant expressions call, since they run at elaboration
    for path, lines in status.items():
        source = sources[path]
        for index, text in enumerate(source):
            match = FUNCTION.match(text)
            if not match:
                continue
            call = re.compile(r"\b" + match.group(1) + r"\s*\(")
            calls = [line for other in sources.values() for line in other if call.search(line) and not FUNCTION.match(line)]
            if not calls or not all(CONSTANT.match(line) for line in calls):
                continue
            end = next(k for k in range(index, len(source)) if re.match(r"^\s*endfunction\b", source[k]))
            for number in range(index + 1, end + 2):
                if number in lines and not lines[number]:
                    del lines[number]
                    excluded["elaboration-time function"] += 1

    # Report per file and per unit
    units = collections.defaultdict(lambda: [0, 0])
    print(f"{'file':44} {'lines':>6} {'hit':>6} {'cover':>7}")
    for path in sorted(status):
        lines = status[path]
        hit = sum(lines.values())
        relative = path.relative_to(rtl)
        units[relative.parts[0]][0] += len(lines)
        units[relative.parts[0]][1] += hit
        print(f"{str(relative):44} {len(lines):6} {hit:6} {100.0 * hit / len(lines):6.1f}%")
    print()
    print(f"{'unit':44} {'lines':>6} {'hit':>6} {'cover':>7}")
    for unit, (total, hit) in sorted(units.items()):
        print(f"{unit:44} {total:6} {hit:6} {100.0 * hit / total:6.1f}%")
    total = sum(value[0] for value in units.values())
    hit = sum(value[1] for value in units.values())
    print(f"{'total':44} {total:6} {hit:6} {100.0 * hit / total:6.1f}%")
    for reason, count in sorted(excluded.items()):
        print(f"({count} unhit {reason} lines left out)")

    # List the largest uncovered stretches
    stretches = []
    for path, lines in status.items():
        missed = [number for number, covered in lines.items() if not covered]
        if not missed:
            continue
        for first, last in ranges(missed):
            count = sum(1 for number in range(first, last + 1) if number in lines)
            stretches.append((count, str(path.relative_to(rtl)), first, last))
    print()
    print(f"largest uncovered stretches (instrumented lines, file:first-last):")
    for count, name, first, last in sorted(stretches, key=lambda item: (-item[0], item[1], item[2]))[:args.largest]:
        print(f"  {count:4}  rtl/{name}:{first}-{last}")
    print(f"RTL line coverage {100.0 * hit / total:.1f} % ({hit} of {total} lines)")


main()
