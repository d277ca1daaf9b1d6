#!/usr/bin/env python3
# Pins, clocks, floorplan and registers against earlier releases
import argparse
import ast
import difflib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--commit", required=True, action="append",
                    help="commit of a release whose interface must be kept, given once for each release")
parser.add_argument("--tree", default=".", help="checkout whose files are compared")
parser.add_argument("--database", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F",
                    help="Project Trellis database folder of the device")
parser.add_argument("--verbose", action="store_true", help="list the changed lines of floorplan code")
arguments = parser.parse_args()

LPF = "constraints/ouachita.lpf"
FLOORPLAN = "flow/floorplan.py"
INTERFACE = "doc/interface.rst"
SPECIFICATION = "doc/specification.rst"
PACKAGE = "rtl/common/tso_pkg.sv"
UPDATE_CONTROL = "rtl/sys/flash_access.sv"
SRAM_CONTROLLER = "rtl/sram/sram_controller.sv"
BALL_PACKAGE = "CABGA554"
passed = 0
failures = []


def check(ok, message):
    global passed
    if ok:
        passed += 1
    else:
        failures.append(message)
        print(f"fixed: CHANGED {message}", flush=True)


def note(message):
    print(f"fixed: {message}", flush=True)


def release_file(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"fixed: cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def current_file(path):
    full = os.path.join(arguments.tree, path)
    if not os.path.isfile(full):
        sys.exit(f"fixed: {full} missing")
    return open(full).read()


def release_files(commit, pattern):
    result = subprocess.run(["git", "ls-tree", "-r", "--name-only", commit], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"fixed: cannot list {commit}: {result.stderr.strip()}")
    return sorted(path for path in result.stdout.split() if re.fullmatch(pattern, path))


# Compare two dictionaries of named settings
def compare(kind, before, now, describe=lambda key: " ".join(map(str, key))):
    for key in sorted(set(before) | set(now), key=str):
        name = describe(key)
        if key not in now:
            check(False, f"{kind} {name}: {before[key]} in the release, gone now")
        elif key not in before:
            check(False, f"{kind} {name}: {now[key]} added")
        else:
            check(before[key] == now[key], f"{kind} {name}: {before[key]} became {now[key]}")


# Constraints, one entry a pin, attribute, bank, clock or configuration setting
def lpf_settings(text, source):
    settings = {}
    body = re.sub(r"#[^\n]*", "", text)
    for statement in (" ".join(part.split()) for part in body.split(";")):
        if not statement:
            continue
        words = statement.split()
        if re.fullmatch(r'LOCATE COMP "[^"]+" SITE "[^"]+"', statement):
            settings[("pin", words[2].strip('"'))] = words[4].strip('"')
        elif re.fullmatch(r'IOBUF PORT "[^"]+"( \w+=\S+)+', statement):
            for attribute in words[3:]:
                name, value = attribute.split("=", 1)
                settings[("I/O attribute", words[2].strip('"'), name)] = value
        elif re.fullmatch(r"BANK \d+ VCCIO [\d.]+ V", statement):
            settings[("bank", words[1], "VCCIO")] = words[3] + " V"
        elif re.fullmatch(r'FREQUENCY (PORT|NET) "[^"]+" [\d.]+ MHZ', statement):
            settings[("frequency", words[2].strip('"'))] = words[3] + " MHz"
        elif re.fullmatch(r"SYSCONFIG( \w+=\S+)+", statement):
            for attribute in words[1:]:
                name, value = attribute.split("=", 1)
                settings[("SYSCONFIG", name)] = value
        else:
            sys.exit(f"fixed: unparsed constraint in {source}: {statement}")
    if not settings:
        sys.exit(f"fixed: no constraint parsed in {source}")
    return settings


# EBR sites of the device by column and tile row, from the tile grid
def ebr_sites():
    path = os.path.join(arguments.database, "tilegrid.json")
    try:
        grid = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"fixed: cannot read the tile grid {path}: {error}")
    sites = set()
    for tile, info in grid.items():
        for site in info.get("sites", []):
            if re.fullmatch(r"EBR\d", site["name"]):
                sites.add((int(site["pos_col"]), int(re.search(r"R(\d+)C", tile).group(1))))
    if not sites:
        sys.exit(f"fixed: no EBR site in {path}")
    return sites


# Column and tile row of the RGMII balls of each port
def rgmii_balls(pins):
    path = os.path.join(arguments.database, "iodb.json")
    try:
        balls = json.load(open(path))["packages"][BALL_PACKAGE]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"fixed: cannot read the {BALL_PACKAGE} balls from {path}: {error}")
    found = {}
    for key, ball in pins.items():
        match = re.fullmatch(r"rgmii_(\w+)\[(\d+)\]", key[1])
        if key[0] != "pin" or not match:
            continue
        index = int(match.group(2))
        port = index // 4 if match.group(1) in ("txd", "rxd") else index
        if ball not in balls:
            sys.exit(f"fixed: ball {ball} of {key[1]} is not in {BALL_PACKAGE}")
        found.setdefault(port, []).append((balls[ball]["col"], balls[ball]["row"]))
    if not found:
        sys.exit("fixed: no RGMII ball located")
    return found


# Floorplan regions, stated block RAM stores and the code that applies them
def floorplan(text, source):
    tree = ast.parse(text)
    regions = stores = None
    data_lines = set()
    for node in tree.body:
        if isinstance(node, ast.Assign) and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id == "QUADRANTS":
                regions = ast.literal_eval(node.value)
            elif node.targets[0].id == "STORES":
                stores = ast.literal_eval(node.value)
            else:
                continue
            data_lines.update(range(node.lineno, node.end_lineno + 1))
    if not regions:
        sys.exit(f"fixed: no QUADRANTS in {source}")
    code = [line.strip() for number, line in enumerate(text.splitlines(), 1)
            if number not in data_lines and line.strip() and not line.strip().startswith("#")]
    return regions, stores, code


def box_text(box):
    x0, y0, x1, y1 = box
    return f"columns {x0}-{x1}, rows {y0}-{y1}"


def sites_in(box, sites):
    x0, y0, x1, y1 = box
    return sum(1 for column, row in sites if x0 <= column <= x1 and y0 <= row <= y1)


# Regions may move or grow for the block RAMs, but each port's region stays by its
# own pins, overlaps no other region and holds the block RAMs stated for the port.
def compare_floorplan(commit, sites, balls):
    release_regions, _, release_code = floorplan(release_file(commit, FLOORPLAN), f"{commit}:{FLOORPLAN}")
    regions, stores, code = floorplan(current_file(FLOORPLAN), FLOORPLAN)
    edge_columns = (min(column for column, _ in sites), max(column for column, _ in sites))
    for port in sorted(release_regions):
        if port not in regions:
            check(False, f"floorplan region of port {port} gone")
            continue
        before, now = tuple(release_regions[port]), tuple(regions[port])
        if before != now:
            note(f"floorplan port {port}: {box_text(before)} ({sites_in(before, sites)} EBR sites) became "
                 f"{box_text(now)} ({sites_in(now, sites)} EBR sites)")
        columns = {column for column, _ in balls.get(port, [])}
        rows = [row for _, row in balls.get(port, [])]
        x0, y0, x1, y1 = now
        beside = bool(rows) and y0 <= max(rows) and y1 >= min(rows) and \
            ((columns <= {0} and x0 <= edge_columns[0]) or (columns <= {126} and x1 >= edge_columns[1]))
        check(beside, f"floorplan port {port}: {box_text(now)} is not beside its RGMII balls "
                      f"(columns {sorted(columns)}, rows {min(rows, default='-')}-{max(rows, default='-')})")
    for port in sorted(set(regions) - set(release_regions)):
        note(f"floorplan region of port {port} is new")
    ports = sorted(regions)
    for index, first in enumerate(ports):
        for second in ports[index + 1:]:
            a, b = regions[first], regions[second]
            apart = a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1]
            check(apart, f"floorplan regions of ports {first} and {second} overlap")

    # block RAMs stated for each port against the EBR sites of its region
    if stores:
        taken = 0
        for port in ports:
            need = sum(count for _, count in stores.values())
            offered = sites_in(regions[port], sites)
            taken += need
            listing = ", ".join(f"{name} {count}" for name, (_, count) in stores.items())
            check(need <= offered, f"floorplan port {port}: {need} block RAMs stated, {offered} EBR sites in its region")
            if need <= offered:
                note(f"floorplan port {port}: {need} block RAMs ({listing}) in {offered} EBR sites")
        note(f"floorplan: {len(sites) - taken} of {len(sites)} EBR sites left to the shared units")

    # code other than the regions and stores, reported line by line
    changes = [line for line in difflib.unified_diff(release_code, code, lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    added = sum(1 for line in changes if line[0] == "+")
    if changes:
        note(f"floorplan code: {added} lines added, {len(changes) - added} removed"
             + ("" if arguments.verbose else " (--verbose lists them)"))
    for line in changes if arguments.verbose else []:
        note(f"floorplan code {line[0]} {line[1:]}")
    kept = "constrainCellToRegion" in " ".join(code) and "raise" in " ".join(code)
    check(kept, "floorplan code no longer constrains block RAMs to regions or stops on a name that matches none")
    return len(release_regions), len(changes)


# Rows of the named list tables of a document, keyed by their first cell
def tables(text, titles, source):
    found = {}
    for title in titles:
        found_title = re.search(rf"\.\. list-table:: {re.escape(title)}(?=\n| \()", text)
        start = found_title.start() if found_title else -1
        if start < 0:
            sys.exit(f"fixed: table '{title}' missing from {source}")
        end = text.find(".. list-table::", start + 1)
        body = text[start:end if end > 0 else len(text)]
        body = re.split(r"\n(?=\S)", body[body.find("\n") + 1:], maxsplit=1)[0]
        rows = []
        for chunk in re.split(r"\n\s*\* - ", "\n" + body)[1:]:
            cells = [" ".join(cell.split()) for cell in re.split(r"\n\s+- ", chunk)]
            rows.append(cells)
        if len(rows) < 2:
            sys.exit(f"fixed: no rows parsed in table '{title}' of {source}")
        keys = [row[0] for row in rows[1:]]
        for key in sorted({key for key in keys if keys.count(key) > 1}):
            check(False, f"{title} of {source} has {keys.count(key)} rows at {key}")
        found[title] = {row[0]: row[1:] for row in rows[1:]}
    return found


BITS = re.compile(r"\b[Bb]its? \d+(?::\d+)?")
RESET = re.compile(r"\breset(?: value)? [\w']+")
HEX = r"``(0x[0-9A-Fa-f]+)``"


# Say what changed in one register row
def register_change(old, new):
    kinds = []
    if len(old) >= 2 and len(new) >= 2:
        if old[0] != new[0]:
            kinds.append(f"name {old[0]} became {new[0]}")
        if len(old) >= 3 and old[1] != new[1]:
            kinds.append(f"access {old[1]} became {new[1]}")
    text_old, text_new = " ".join(old), " ".join(new)
    if BITS.findall(text_old) != BITS.findall(text_new):
        kinds.append(f"fields {BITS.findall(text_old)} became {BITS.findall(text_new)}")
    if RESET.findall(text_old) != RESET.findall(text_new):
        kinds.append(f"reset {RESET.findall(text_old)} became {RESET.findall(text_new)}")
    return "; ".join(kinds) or f"'{text_old}' became '{text_new}'"


def compare_tables(before, now_tables, registers):
    for title, rows in before.items():
        now = now_tables[title]
        where = {row[0]: key for key, row in now.items() if row}
        for key, row in rows.items():
            label = f"{row[0]} ({title}) at {key}" if registers else f"{title} row {key}"
            if key not in now:
                moved = where.get(row[0]) if registers else None
                check(False, label + (f" moved to {moved}" if moved else " disappeared"))
            elif registers:
                # A register keeps its name, access, fields and reset values; its description may be reworded
                kept = (row[:2] == now[key][:2] and BITS.findall(" ".join(row)) == BITS.findall(" ".join(now[key]))
                        and RESET.findall(" ".join(row)) == RESET.findall(" ".join(now[key])))
                check(kept, f"{label}: {register_change(row, now[key])}")
                if kept and now[key] != row:
                    note(f"note {label} is described anew")
            else:
                check(now[key] == row, f"{label}: {register_change(row, now[key])}")


# The address map as ranges of a block, each used with its content or reserved (None).
# A block is the whole space ("address") or one repeated window ((base, stride, name)).
def address_map(rows, source):
    ranges = []
    for key, cells in rows.items():
        content = cells[0] if cells else ""
        absolute = re.fullmatch(rf"{HEX} to {HEX}", key)
        repeated = re.fullmatch(rf"{HEX} \+ (\w+) × {HEX}", key)
        if absolute:
            block, low, high = "address", int(absolute.group(1), 16), int(absolute.group(2), 16)
        elif repeated:
            stride = int(repeated.group(3), 16)
            block, low, high = (int(repeated.group(1), 16), stride, repeated.group(2)), 0, stride - 1
        else:
            sys.exit(f"fixed: unparsed address map range '{key}' in {source}")
        if content.lower() == "reserved":
            ranges.append((block, low, high, None))
            continue
        # a remark in parentheses, such as an earlier image's range, is not part of the map
        parts = [re.sub(r"\s*\([^()]*\)", "", part).strip() for part in content.split(",")]
        spans = [re.fullmatch(rf"{HEX}(?: to {HEX})? (used|reserved)", part) for part in parts]
        if not any(spans):
            ranges.append((block, low, high, content))
            continue
        label = ", ".join(part for part, span in zip(parts, spans) if not span)
        for span in filter(None, spans):
            first = int(span.group(1), 16)
            last = int(span.group(2), 16) if span.group(2) else first + 3
            if not low <= first <= last <= high:
                sys.exit(f"fixed: range {span.group(0)} lies outside '{key}' in {source}")
            ranges.append((block, first, last, label if span.group(3) == "used" else None))
    return ranges


def block_text(block):
    return "address" if block == "address" else f"{block[2]} offset"


def span_text(first, last, width):
    return f"0x{first:0{width}X}-0x{last:0{width}X}"


# Registers of the two register tables by block and address
def register_rows(text, tables_found, source):
    title_line = re.search(r"\.\. list-table:: Port registers \(offset from ``(0x[0-9A-Fa-f]+) \+ (\w+) \* (0x[0-9A-Fa-f]+)``\)",
                           text)
    if not title_line:
        sys.exit(f"fixed: no base and stride in the title of the port registers in {source}")
    port_block = (int(title_line.group(1), 16), int(title_line.group(3), 16), title_line.group(2))
    found = {}
    for title, block in (("Global registers", "address"), ("Port registers", port_block)):
        for key, row in tables_found[title].items():
            address = re.fullmatch(HEX, key)
            if not address or not row:
                sys.exit(f"fixed: unparsed register address '{key}' in {source}")
            found[(block, int(address.group(1), 16))] = row[0]
    return found, port_block


# Every register of the release is kept, and a new one lies only in a range that
# the release's address map marks reserved. A reserved range may shrink only by
# the words of new registers.
def compare_registers(commit, release_text, text):
    titles = ("Global registers", "Port registers")
    release_rows = tables(release_text, ("Address map",) + titles, f"{commit}:{INTERFACE}")
    rows = tables(text, ("Address map",) + titles, INTERFACE)
    compare_tables({title: release_rows[title] for title in titles}, rows, True)
    release_registers, release_port = register_rows(release_text, release_rows, f"{commit}:{INTERFACE}")
    registers, port_block = register_rows(text, rows, INTERFACE)
    check(release_port == port_block, f"port register block 0x{release_port[0]:X} + {release_port[2]} × "
                                      f"0x{release_port[1]:X} became 0x{port_block[0]:X} + {port_block[2]} × 0x{port_block[1]:X}")
    release_map = address_map(release_rows["Address map"], f"{commit}:{INTERFACE}")
    now_map = address_map(rows["Address map"], INTERFACE)
    new = {key: name for key, name in registers.items() if key not in release_registers}
    release_names = {name: key for key, name in release_registers.items()}

    # new registers, each in a reserved range of the release
    for (block, address), name in sorted(new.items(), key=str):
        width = 2 if block != "address" else 3
        where = f"{block_text(block)} 0x{address:0{width}X}"
        home = [(low, high) for range_block, low, high, label in release_map
                if range_block == block and label is None and low <= address and address + 3 <= high]
        inside = [label for range_block, low, high, label in release_map
                  if range_block == block and label and low <= address <= high]
        check(address % 4 == 0, f"new register {name} at {where} is not on a word address")
        check(name not in release_names, f"new register {name} at {where} takes the name of the register at "
                                         f"{release_names.get(name, ('', 0))[1]:#x}")
        if home:
            note(f"new register {name} at {where}, in reserved range {span_text(*home[0], width)}")
            check(True, "")
        else:
            check(False, f"new register {name} at {where} is not in a range that {commit[:7]} marks reserved"
                         + (f" (it lies in {inside[0]})" if inside else ""))

    # every register of the document lies in a range that its own map marks used
    for (block, address), name in sorted(registers.items(), key=str):
        used = any(range_block == block and label is not None and low <= address <= high
                   for range_block, low, high, label in now_map)
        check(used, f"register {name} at {block_text(block)} 0x{address:02X} lies outside the used ranges of "
                    f"the document's own address map")

    # the map itself: used ranges kept, reserved ranges kept or holding new registers
    for block, low, high, label in release_map:
        width = 6 if block == "address" else 2
        place = f"address map {block_text(block)} {span_text(low, high, width)}"
        pieces = sorted((max(low, first), min(high, last), now_label) for now_block, first, last, now_label in now_map
                        if now_block == block and first <= high and last >= low)
        covered = low
        for first, last, _ in pieces:
            if first > covered:
                break
            covered = max(covered, last + 1)
        check(covered > high, f"{place}: part of the range is no longer in the map")
        if label is not None:
            labels = sorted({str(now_label) for _, _, now_label in pieces})
            check(labels == [label], f"{place}: '{label}' became {labels}")
            continue
        for first, last, now_label in pieces:
            if now_label is None:
                continue
            words = range(first - first % 4, last + 1, 4)
            empty = [word for word in words if (block, word) not in new]
            check(not empty, f"{place}: reserved in {commit[:7]}, {span_text(empty[0], empty[-1] + 3, width)} is now "
                             f"'{now_label}' without a new register" if empty else "")
            if not empty:
                note(f"{place}: reserved in {commit[:7]}, {span_text(first, last, width)} now holds "
                     f"{', '.join(sorted({new[(block, word)] for word in words}))}")
    for block, first, last, label in now_map:
        covered = first
        for low, high in sorted((low, high) for old_block, low, high, _ in release_map if old_block == block):
            if low <= covered <= high:
                covered = high + 1
        width = 6 if block == "address" else 2
        check(covered > last, f"address map range {block_text(block)} {span_text(first, last, width)} reaches "
                              f"outside the release's map")
    return sum(len(release_rows[title]) for title in ("Address map",) + titles), new, port_block


# Address and value constants of the package and of update control
def constants(text, source, pattern):
    found = {}
    for name, value in re.findall(r"localparam logic \[\d+:0\]\s+(\w+)\s*=\s*\d+'h([0-9A-Fa-f_]+);", text):
        if re.fullmatch(pattern, name):
            found[("constant", name)] = int(value.replace("_", ""), 16)
    if not found:
        sys.exit(f"fixed: no constants parsed in {source}")
    return found


# Constants of the release kept; a new register constant must name a new register of the document
def compare_constants(commit, new_registers, port_block):
    pattern = r"REG_\w+|PR_\w+|\w+_BASE|ID_VALUE|VERSION_VALUE|REBOOT_KEY|UNMAPPED_VALUE"
    before = constants(release_file(commit, PACKAGE), f"{commit}:{PACKAGE}", pattern)
    now = constants(current_file(PACKAGE), PACKAGE, pattern)
    before.update(constants(release_file(commit, UPDATE_CONTROL), f"{commit}:{UPDATE_CONTROL}", r"PRIMARY_BASE"))
    now.update(constants(current_file(UPDATE_CONTROL), UPDATE_CONTROL, r"PRIMARY_BASE"))

    # VERSION keeps its revision, and its image number never falls
    key = ("constant", "VERSION_VALUE")
    if key in before and key in now:
        old, new = before.pop(key), now.pop(key)
        check(new & 0xFFFF == old & 0xFFFF, f"VERSION_VALUE revision 0x{old & 0xFFFF:04X} became 0x{new & 0xFFFF:04X}")
        check(new >> 16 >= old >> 16, f"VERSION_VALUE image {old >> 16} became {new >> 16}, lower than the release's")
        if new != old:
            note(f"VERSION_VALUE 0x{old:08X} became 0x{new:08X}, image {old >> 16} to {new >> 16}")
    else:
        check(key in now, "VERSION_VALUE missing")
    for key in sorted(set(before) | set(now), key=str):
        name = key[1]
        if key not in now:
            check(False, f"RTL constant {name}: 0x{before[key]:X} in the release, gone now")
        elif key in before:
            check(before[key] == now[key], f"RTL constant {name}: 0x{before[key]:X} became 0x{now[key]:X}")
        else:
            block = port_block if name.startswith("PR_") else "address" if name.startswith("REG_") else None
            found = new_registers.get((block, now[key]))
            normal = lambda text: text.upper().removeprefix("PORT_").replace("ADDRESS_", "")
            check(found is not None and normal(found) == normal(re.sub(r"^(PR|REG)_", "", name)),
                  f"RTL constant {name} = 0x{now[key]:X} added without a new register of that name there in the document")
            if found:
                note(f"new RTL constant {name} = 0x{now[key]:X} for {found}")
    return len(before)


# Parameters of every PLL instance
def plls(texts, source):
    found = {}
    for path, text in texts:
        for match in re.finditer(r"EHXPLLL\s*#\s*\((.*?)\)\s*(\w+)\s*\(", text, re.S):
            instance = f"{os.path.basename(path)}:{match.group(2)}"
            for name, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1)):
                found[("PLL", instance, name)] = " ".join(value.split())
        for name, value in re.findall(r"parameter\s+int\s+(SRAM_CAPTURE_STEPS)\s*=\s*(\d+)", text):
            found[("PLL", os.path.basename(path), name)] = value
    if not any(key[0] == "PLL" and len(key) == 3 and key[2] == "CLKFB_DIV" for key in found):
        sys.exit(f"fixed: no EHXPLLL instance parsed in {source}")
    return found


# Ports of the SRAM clock's output cell, which set the SRAM clock's source and polarity
def sram_clock_cell(text, source):
    match = re.search(r"ODDRX1F\s+clock_forward\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"fixed: no SRAM clock output cell clock_forward in {source}")
    ports = re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1))
    if not ports:
        sys.exit(f"fixed: no ports parsed on the SRAM clock output cell in {source}")
    return {("SRAM clock cell", os.path.basename(SRAM_CONTROLLER), port): " ".join(value.split())
            for port, value in ports}


# Clock nets and parameters of the clock and SRAM units at the top level
# An override of SRAM_CAPTURE_STEPS or a clock port wired to another net would
# move the SRAM clock without changing either unit's own source.
TOP = "rtl/top/ouachita_top.sv"


def top_clock_wiring(text, source):
    settings = {}
    for module in ("clocks_resets", "sram_controller"):
        match = re.search(rf"\b{module}\s*(#\s*\((.*?)\)\s*)?\w+\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"fixed: no {module} instance in {source}")
        for name, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2) or ""):
            settings[("top", module, "parameter " + name)] = " ".join(value.split())
        for port in re.finditer(r"\.(\w+)\s*(\(([^()]*)\))?", match.group(3)):
            if port.group(1).startswith("clk_"):
                net = port.group(3) if port.group(2) else port.group(1)
                settings[("top", module, port.group(1))] = " ".join(net.split())
    if not any(key[2] == "clk_sram_capture" for key in settings):
        sys.exit(f"fixed: clk_sram_capture not found on the clock and SRAM units in {source}")
    return settings


# The one clock change allowed against the releases: the SRAM clock leaves on
# clk_sram_capture two VCO steps after clk_sram, so the read capture falls 1 ns
# later against the SRAM's edges. It is accepted only whole.
READ_CAPTURE_CHANGE = {
    ("PLL", "clocks_resets.sv", "SRAM_CAPTURE_STEPS"): ("1", "2"),
    ("SRAM clock cell", "sram_controller.sv", "SCLK"): ("clk_sram", "clk_sram_capture"),
    ("SRAM clock cell", "sram_controller.sv", "D0"): ("1'b0", "1'b1"),
    ("SRAM clock cell", "sram_controller.sv", "D1"): ("1'b1", "1'b0"),
}


def compare_clocks(before, now):
    whole = all(before.get(key) == old and now.get(key) == new for key, (old, new) in READ_CAPTURE_CHANGE.items())
    if whole:
        global passed
        passed += len(READ_CAPTURE_CHANGE)
        note("read-capture change: SRAM_CAPTURE_STEPS 1 became 2 and the SRAM clock cell moved from clk_sram to "
             "clk_sram_capture with its halves 1 and 0, allowed (Timing budgets of the external interfaces, "
             "section SRAM)")
        before = {key: value for key, value in before.items() if key not in READ_CAPTURE_CHANGE}
        now = {key: value for key, value in now.items() if key not in READ_CAPTURE_CHANGE}
    elif any(before.get(key) != now.get(key) for key in READ_CAPTURE_CHANGE):
        note("read-capture change not made exactly: "
             + ", ".join(f"{key[2]} {before.get(key)} became {now.get(key)}" for key in READ_CAPTURE_CHANGE))
    compare("clock", before, now)


def pll_frequencies(settings, reference):
    instances = sorted({key[1] for key in settings if key[0] == "PLL" and key[2] == "CLKFB_DIV"})
    for instance in instances:
        value = lambda name: settings.get(("PLL", instance, name))
        try:
            feedback = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3"}[value("FEEDBK_PATH").strip('"')]
            vco = reference / int(value("CLKI_DIV")) * int(value("CLKFB_DIV")) * int(value(f"{feedback}_DIV"))
            outputs = ", ".join(f"{output} {vco / int(value(output + '_DIV')):.3f}"
                                for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
                                if value(output + "_ENABLE") == '"ENABLED"')
            yield f"{instance}: VCO {vco:.1f} MHz, {outputs} MHz"
        except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
            sys.exit(f"fixed: cannot derive the frequencies of {instance}: {error}")


# Template control word bits: a release's fields kept, new fields only from its reserved bits
# Bit 11 is the only bit that this tree takes from the reserved bits of earlier releases.
TAKEN_CONTROL_BITS = {11: "UDP flow"}


def control_bits(text, source):
    bits = {}
    for key, row in tables(text, ("Control word",), source)["Control word"].items():
        span = re.fullmatch(r"(\d+)(?::(\d+))?", key)
        if not span or not row:
            sys.exit(f"fixed: unparsed control word row '{key}' in {source}")
        high, low = int(span.group(1)), int(span.group(2) or span.group(1))
        field = re.split(r" \(|\. ", row[0])[0]
        for bit in range(low, high + 1):
            if bit in bits:
                check(False, f"control word bit {bit} listed twice in {source}")
            bits[bit] = field
    if sorted(bits) != list(range(32)):
        check(False, f"control word of {source} does not list bits 0 to 31 once each")
    return bits


def compare_control_word(commit, release_text, text):
    before = control_bits(release_text, f"{commit}:{INTERFACE}")
    now = control_bits(text, INTERFACE)
    for bit in range(32):
        old, new = before.get(bit), now.get(bit)
        if old == "Reserved" and new != "Reserved":
            taken = TAKEN_CONTROL_BITS.get(bit)
            check(taken is not None and new.startswith(taken),
                  f"control word bit {bit}: reserved in the release, now '{new}'")
            if taken is not None and new.startswith(taken):
                note(f"control word bit {bit} taken from the reserved bits of {commit[:7]}: {new}")
        else:
            check(old == new, f"control word bit {bit}: '{old}' became '{new}'")
    return len(before)


sites = ebr_sites()
current_lpf = lpf_settings(current_file(LPF), LPF)
balls = rgmii_balls(current_lpf)
current_sources = []
for root, _, names in os.walk(os.path.join(arguments.tree, "rtl")):
    for name in sorted(names):
        if name.endswith(".sv"):
            text = open(os.path.join(root, name)).read()
            if "EHXPLLL" in text:
                current_sources.append((os.path.join(root, name), text))
current_plls = plls(current_sources, arguments.tree)
current_plls.update(sram_clock_cell(current_file(SRAM_CONTROLLER), SRAM_CONTROLLER))
current_plls.update(top_clock_wiring(current_file(TOP), TOP))

for commit in arguments.commit:
    start_passed, start_failed = passed, len(failures)
    note(f"comparing {os.path.abspath(arguments.tree)} with the release at {commit}")

    # pins, I/O types and attributes, banks, clocks, configuration
    release_lpf = lpf_settings(release_file(commit, LPF), f"{commit}:{LPF}")
    compare("constraint", release_lpf, current_lpf)
    note(f"{len(release_lpf)} constraint settings compared")

    # floorplan regions and code
    count, changed = compare_floorplan(commit, sites, balls)
    note(f"{count} floorplan regions compared, {changed} lines of floorplan code differ")

    # register tables and address map of the interface document
    rows, new_registers, port_block = compare_registers(commit, release_file(commit, INTERFACE), current_file(INTERFACE))
    note(f"{rows} rows of {INTERFACE} compared, {len(new_registers)} new registers")

    # template control word
    count = compare_control_word(commit, release_file(commit, INTERFACE), current_file(INTERFACE))
    note(f"{count} control word bits compared")

    # update control tables of the specification, word for word
    titles = ("FLASH_CONTROL", "FLASH_DATA", "Commands passed to the flash")
    release_tables = tables(release_file(commit, SPECIFICATION), titles, f"{commit}:{SPECIFICATION}")
    compare_tables(release_tables, tables(current_file(SPECIFICATION), titles, SPECIFICATION), False)
    note(f"{sum(len(rows) for rows in release_tables.values())} rows of {SPECIFICATION} compared")

    # register addresses and values in the RTL
    count = compare_constants(commit, new_registers, port_block)
    note(f"{count} register constants of the RTL compared")

    # PLL settings, which set every clock frequency
    release_sources = [(path, release_file(commit, path)) for path in release_files(commit, r"rtl/.*\.sv")]
    release_plls = plls([(path, text) for path, text in release_sources if "EHXPLLL" in text], commit)
    release_plls.update(sram_clock_cell(release_file(commit, SRAM_CONTROLLER), f"{commit}:{SRAM_CONTROLLER}"))
    release_plls.update(top_clock_wiring(release_file(commit, TOP), f"{commit}:{TOP}"))
    compare_clocks(release_plls, current_plls)
    note(f"{len(release_plls)} PLL and SRAM clock cell settings compared")
    note(f"against {commit[:7]}: {passed - start_passed} kept, {len(failures) - start_failed} changed")

reference = float(current_lpf.get(("frequency", "ref_clk_25"), "0 MHz").split()[0])
for line in pll_frequencies(current_plls, reference):
    note(line)
print(f"fixed: {passed} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
