#!/usr/bin/env python3
# Icarus copy of the RTL
import argparse
import re
import subprocess
import sys
from pathlib import Path

STRUCT = re.compile(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", re.S)
MEMBER = re.compile(r"^\s*logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
KEY = re.compile(r"\s*\w+\s*:")
ENUM_CAST = re.compile(r"^(.+?):(\d+): error: This assignment requires an explicit cast\.")


def structs(text):
    found = {}
    for body, name in STRUCT.findall(text):
        body = re.sub(r"//.*", "", body)
        members = []
        for high, low, member in MEMBER.findall(body):
            width = int(high) - int(low) + 1 if high else 1
            members.append((member, width))
        if len(members) != body.count(";"):
            sys.exit(f"icarus_rewrite: struct {name} has members that are not plain logic vectors")
        found[name] = members
    return found


def rewrite_member_selects(path, text, known):
    local = dict(known)
    local.update(structs(text))
    arrays = {name: kind for kind, name in re.findall(r"\b(\w+_t)\s+(\w+)\s*\[[^\]]+\]", text) if kind in local}
    count = 0

    def replace(match):
        nonlocal count
        members = local[arrays[match.group(1)]]
        total = sum(width for _, width in members)
        high = total - 1
        for member, width in members:
            if member == match.group(3):
                count += 1
                low = high - width + 1
                if match.group(4):
                    low, high = low + int(match.group(5) or match.group(4)), low + int(match.group(4))
                return f"{match.group(1)}[{match.group(2)}][{high}:{low}]"
            high -= width
        sys.exit(f"icarus_rewrite: {path}: {match.group(0)} names no member")

    if arrays:
        select = re.compile(r"\b(" + "|".join(arrays) + r")\[((?:[^\[\]]|\[[^\[\]]*\])+)\]\.(\w+)\b(?:\[(\d+)(?::(\d+))?\])?")
        text = select.sub(replace, text)
    return text, count


def split_fields(body):
    fields, depth, current = [], 0, ""
    for character in body:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            fields.append(current)
            current = ""
        else:
            current += character
    fields.append(current)
    pairs = {}
    for field in fields:
        key, value = field.split(":", 1)
        pairs[key.strip()] = " ".join(value.split())
    return pairs


def patterns(text):
    start = text.find("'{")
    while start >= 0:
        depth, end = 0, start + 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        yield start, end
        start = text.find("'{", end)


def rewrite_patterns(path, text, known):
    local = dict(known)
    local.update(structs(text))
    pieces, last, count = [], 0, 0
    for start, end in patterns(text):
        if not KEY.match(text[start + 2:end]):
            continue
        pairs = split_fields(text[start + 2:end])

        # Turn a default pattern of an unpacked array into a loop over its elements
        if list(pairs) == ["default"]:
            target = re.search(r"(\w+)(\s*<?=\s*)$", text[:start])
            size = target and re.search(r"\b" + target.group(1) + r"\s*\[(\d+)\]\s*;", text)
            if not size or text[end + 1] != ";":
                sys.exit(f"icarus_rewrite: {path}: no array size for a default pattern")
            pieces.append(text[last:target.start()])
            pieces.append(f"for (int index = 0; index < {size.group(1)}; index++) "
                          f"{target.group(1)}[index]{target.group(2)}{pairs['default']}")
            last = end + 1
            count += 1
            continue

        # Turn a named struct pattern into a concatenation of sized members
        candidates = [name for name, members in local.items() if {m for m, _ in members} == set(pairs)]
        if len(candidates) != 1:
            sys.exit(f"icarus_rewrite: {path}: no single struct for pattern keys {sorted(pairs)}")
        members = local[candidates[0]]
        prefix = re.search(r"\w+$", text[last:start])
        pieces.append(text[last:start - len(prefix.group(0)) if prefix else start])
        pieces.append("{" + ", ".join(f"{width}'({pairs[member]})" for member, width in members) + "}")
        last = end + 1
        count += 1
    pieces.append(text[last:])
    return "".join(pieces), count


def rewrite_casts(text, lines):
    source = text.split("\n")
    count = 0
    for number in lines:
        line = source[number - 1]
        match = re.match(r"^(.*?)(\w+)(\s*<?=\s*)([^;]*\?[^;]*);(.*)$", line)
        if not match:
            sys.exit(f"icarus_rewrite: cannot cast line {number}: {line.strip()}")
        target = match.group(2)
        declared = re.search(r"^\s*(\w+_t)\s+(?:\w+\s*,\s*)*" + target + r"\b", text, re.M)
        if not declared:
            sys.exit(f"icarus_rewrite: no enum type for {target} on line {number}")
        source[number - 1] = (f"{match.group(1)}{target}{match.group(3)}"
                              f"{declared.group(1)}'({match.group(4)});{match.group(5)}")
        count += 1
    return "\n".join(source), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file-list", required=True)
    parser.add_argument("--compile", nargs=argparse.REMAINDER, default=[])
    args = parser.parse_args()

    root, out = Path(args.root), Path(args.out)
    files = Path(args.file_list).read_text().split()
    texts = {name: (root / name).read_text() for name in files}
    known = {}
    for text in texts.values():
        known.update(structs(text))

    # Write out named and default patterns
    for name in files:
        texts[name], count = rewrite_patterns(name, texts[name], known)
        if count:
            print(f"icarus_rewrite: {name}: {count} named or default pattern(s) written out in full")

    # Write member selects of struct array elements as part-selects
    for name in files:
        texts[name], count = rewrite_member_selects(name, texts[name], known)
        if count:
            print(f"icarus_rewrite: {name}: {count} member select(s) of struct array elements written as part-selects")

    # Cast enum conditionals that Icarus reports, until it reports none
    for _ in range(4):
        for name in files:
            (out / name).parent.mkdir(parents=True, exist_ok=True)
            (out / name).write_text(texts[name])
        if not args.compile:
            return
        result = subprocess.run(args.compile, cwd=out, capture_output=True, text=True)
        casts = {}
        for line in result.stderr.splitlines():
            match = ENUM_CAST.match(line)
            if match:
                casts.setdefault(match.group(1), []).append(int(match.group(2)))
        if not casts:
            sys.stdout.write(result.stderr)
            sys.exit(result.returncode)
        for name, lines in casts.items():
            texts[name], count = rewrite_casts(texts[name], sorted(set(lines)))
            print(f"icarus_rewrite: {name}: {count} enum conditional(s) given an explicit cast")
    sys.exit("icarus_rewrite: casts still reported after four passes")


main()
