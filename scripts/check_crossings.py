#!/usr/bin/env python3
# Structural clock crossing check
import argparse
import json
import re
import sys
from collections import defaultdict

DOMAIN_SECTION = "Clock domains"
CROSSING_SECTION = "Clock crossings"


class CheckError(Exception):
    pass


# read the list tables of the clock plan

def section_lines(lines, title):
    for index in range(len(lines) - 1):
        underline = lines[index + 1].rstrip()
        if lines[index].strip() == title and underline and set(underline) <= set("=-~^") \
                and len(underline) >= len(title):
            start = index + 2
            end = len(lines)
            for later in range(start, len(lines) - 1):
                mark = lines[later + 1].rstrip()
                if lines[later].strip() and mark and set(mark) <= set("=-~^") \
                        and len(mark) >= len(lines[later].strip()):
                    end = later
                    break
            return lines[start:end]
    raise CheckError(f"clock plan has no section '{title}'")


def list_table(lines, title, wanted):
    body = section_lines(lines, title)
    for index, line in enumerate(body):
        if line.strip().startswith(".. list-table::"):
            break
    else:
        raise CheckError(f"section '{title}' has no list table")

    rows = []
    row = None
    cell_indent = None
    for line in body[index + 1:]:
        stripped = line.strip()
        if not stripped:
            continue
        indent = len(line) - len(line.lstrip())
        if stripped.startswith(":"):
            if rows or row is not None:
                raise CheckError(f"section '{title}': option after the table rows: {stripped}")
            continue
        if stripped.startswith("* - "):
            row = [stripped[4:]]
            rows.append(row)
            cell_indent = indent + 2
        elif stripped == "* -":
            row = [""]
            rows.append(row)
            cell_indent = indent + 2
        elif row is not None and indent == cell_indent and stripped.startswith("- "):
            row.append(stripped[2:])
        elif row is not None and stripped == "-" and indent == cell_indent:
            row.append("")
        elif row is not None and indent > cell_indent:
            row[-1] = (row[-1] + " " + stripped).strip()
        else:
            break

    if len(rows) < 2:
        raise CheckError(f"section '{title}': table has no rows")
    header = rows[0]
    for column in wanted:
        if column not in header:
            raise CheckError(f"section '{title}': table has no column '{column}'")
    table = []
    for number, cells in enumerate(rows[1:], start=1):
        if len(cells) != len(header):
            raise CheckError(f"section '{title}': row {number} has {len(cells)} cells, "
                             f"the header {len(header)}")
        table.append(dict(zip(header, cells)))
    return table


def expand_domains(text):
    names = []
    for part in re.split(r",\s*", text.strip()):
        match = re.fullmatch(r"([a-z_]+)(\d+) to \1(\d+)", part)
        if match:
            names += [f"{match.group(1)}{i}" for i in
                      range(int(match.group(2)), int(match.group(3)) + 1)]
        elif part:
            names.append(part)
    return names


def literals(text):
    return re.findall(r"``(.+?)``", text)


def glob_regex(pattern):
    """A star matches any text and [low:high] any index in that range."""
    parts = []
    for token in re.split(r"(\*|\[\d+:\d+\])", pattern):
        if token == "*":
            parts.append(".*")
        elif re.fullmatch(r"\[\d+:\d+\]", token):
            low, high = sorted(int(v) for v in token[1:-1].split(":"))
            parts.append(r"\[(?:" + "|".join(str(i) for i in range(low, high + 1)) + r")\]")
        else:
            parts.append(re.escape(token))
    return re.compile("".join(parts) + r"\Z")


def read_plan(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the clock plan: {error}")

    # clock sources by netlist name
    sources = {}
    domains = []
    for row in list_table(lines, DOMAIN_SECTION, ["Domain", "Netlist source"]):
        names = expand_domains(row["Domain"])
        points = literals(row["Netlist source"])
        span = re.fullmatch(r"``(.*?)(\d+)(.*?)`` to ``\1(\d+)\3``", row["Netlist source"].strip())
        if span:
            points = [f"{span.group(1)}{i}{span.group(3)}"
                      for i in range(int(span.group(2)), int(span.group(4)) + 1)]
        if not points:
            raise CheckError(f"domain '{row['Domain']}' has no netlist source")
        if len(points) != len(names):
            raise CheckError(f"domain '{row['Domain']}' names {len(names)} domains "
                             f"and {len(points)} netlist sources")
        for name, point in zip(names, points):
            sources[point] = name
            domains.append(name)

    # allowances by receiving register
    allowances = []
    known = set(domains) | {"async"}
    for number, row in enumerate(list_table(lines, CROSSING_SECTION,
                                            ["From", "To", "Signal or FIFO", "Receiving registers"]),
                                 start=1):
        origins = expand_domains(row["From"])
        targets = expand_domains(row["To"])
        for name in origins + targets:
            if name not in known:
                raise CheckError(f"crossing row {number} ({row['Signal or FIFO']}) names "
                                 f"unknown domain '{name}'")
        found = re.findall(r"(from\s+|clock only\s+)?``(.+?)``", row["Receiving registers"])
        patterns = [(prefix.startswith("from"), text) for prefix, text in found
                    if not prefix.startswith("clock")]
        clock_only = [text for prefix, text in found if prefix.startswith("clock")]
        if not patterns and not clock_only:
            raise CheckError(f"crossing row {number} ({row['Signal or FIFO']}) names no "
                             f"receiving registers")
        allowances.append({
            "row": number,
            "signal": row["Signal or FIFO"],
            "origins": set(origins),
            "pairs": {(a, b) for a in origins for b in targets if a != b},
            "patterns": [(("from " if source else "") + p, source, glob_regex(p))
                         for source, p in patterns],
            "clock_only": [("clock only " + p, glob_regex(p)) for p in clock_only],
            "matched": set(),
        })
    return sources, domains, allowances


# netlist model
# Each sequential cell lists its clock pins, and for each input pin group the
# clock pin that samples it. Outputs that leave a sequential cell are sources
# in the domain of the named clock pin.

FF_TYPES = {"TRELLIS_FF"}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DELAYF", "TRELLIS_IO",
                 "IB", "OB", "BB", "OBZ", "INV", "$_NOT_"}
CLOCK_BUFFERS = {"ECLKSYNCB": ("ECLKI", "ECLKO"), "DCCA": ("CLKI", "CLKO"),
                 "TRELLIS_IO": ("B", "O"), "IB": ("I", "O")}
# pins of non-sequential hard cells that nothing in the fabric samples
IGNORED_INPUTS = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "USRMCLK", "$_TBUF_", "$scopeinfo"}


def wide_block_ram(cell):
    """A DP16KD written 36 bits wide is written through port A and read through port B."""
    width = str(cell.get("parameters", {}).get("DATA_WIDTH_A", "0")).strip()
    return cell["type"] == "DP16KD" and int(width or "0", 2) == 36


def port_group(cell, port):
    """Clock pin that samples an input port of a sequential hard cell."""
    cell_type = cell["type"]
    base = re.sub(r"\d+$", "", port)
    if cell_type == "DP16KD" and wide_block_ram(cell):
        if base in ("DIA", "DIB", "ADA", "CEA", "WEA", "CSA"):
            return "CLKA"
        if base in ("ADB", "CEB", "OCEB", "CSB", "RSTB", "OCEA", "RSTA", "WEB"):
            return "CLKB"
    if cell_type == "DP16KD":
        if base in ("DIA", "ADA", "CEA", "OCEA", "WEA", "CSA", "RSTA"):
            return "CLKA"
        if base in ("DIB", "ADB", "CEB", "OCEB", "WEB", "CSB", "RSTB"):
            return "CLKB"
    if cell_type == "PDPW16KD":
        if base in ("DI", "ADW", "BE", "CEW", "CSW"):
            return "CLKW"
        if base in ("ADR", "CER", "OCER", "CSR", "RST"):
            return "CLKR"
    if cell_type == "TRELLIS_DPR16X4" and base in ("DI", "WAD", "WRE"):
        return "WCK"
    if cell_type in ("IDDRX1F", "IDDRX2F") and port == "D":
        return "ECLK" if cell_type == "IDDRX2F" else "SCLK"
    if cell_type in ("IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F") and \
            re.fullmatch(r"D\d|RST|ALIGNWD", port):
        return "SCLK"
    return None


OUTPUT_CLOCK = {
    "DP16KD": lambda cell, port: "CLKB" if wide_block_ram(cell) or port.startswith("DOB") else "CLKA",
    "PDPW16KD": lambda cell, port: "CLKR",
    "IDDRX1F": lambda cell, port: "SCLK",
    "IDDRX2F": lambda cell, port: "SCLK",
    # Output cells reach fabric inputs only through their own pad, as the SRAM
    # data bus does into its input cells.
    "ODDRX1F": lambda cell, port: "SCLK",
    "ODDRX2F": lambda cell, port: "ECLK",
}
SEQUENTIAL = FF_TYPES | set(OUTPUT_CLOCK) | {"TRELLIS_DPR16X4"}


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read the netlist {path}: {error}")
        modules = data.get("modules", {})
        if top is None:
            tops = [n for n, m in modules.items() if "top" in m.get("attributes", {})]
            if len(tops) != 1:
                raise CheckError(f"netlist has {len(tops)} top modules, name one with --top")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"netlist has no module {top}")
        module = modules[top]
        self.cells = module.get("cells", {})
        if not self.cells:
            raise CheckError(f"module {top} has no cells")

        # names of every bit
        self.names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.names[bit].append(label)

        # drivers of every bit, where the pad drives what the fabric reads of an inout pin
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port)
        for name, port in module.get("ports", {}).items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                        self.driver[bit] = ("port", label, None)

    def bit_name(self, bit):
        labels = self.names.get(bit)
        if not labels:
            return f"net {bit}"
        return sorted(labels, key=lambda n: (-n.count("."), len(n), n))[0]

    def inputs(self, name):
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                yield port, bits

    def pin(self, name, port):
        bits = self.cells[name]["connections"].get(port, [])
        return bits[0] if bits else None


# clock roots

def clock_root(netlist, bit, sources):
    seen = set()
    while True:
        if not isinstance(bit, int):
            return None, f"constant {bit}"
        if bit in seen:
            return None, "clock loop"
        seen.add(bit)
        kind, name, port = netlist.driver.get(bit, (None, None, None))
        if kind is None:
            return None, f"undriven net {netlist.bit_name(bit)}"
        point = name if kind == "port" else f"{name}.{port}"
        if point in sources:
            return point, None
        if kind == "cell":
            cell_type = netlist.cells[name]["type"]
            if cell_type in CLOCK_BUFFERS and CLOCK_BUFFERS[cell_type][1] == port:
                bit = netlist.pin(name, CLOCK_BUFFERS[cell_type][0])
                continue
            return None, f"{point} ({cell_type}) is not a named clock source"
        return None, f"input {point} is not a named clock source"


class Checker:
    def __init__(self, netlist, sources, allowances):
        self.netlist = netlist
        self.sources = sources
        self.allowances = allowances
        self.errors = []
        self.domain_of = {}
        self.takes_data = defaultdict(bool)
        self.memo = {}
        self.clock_cache = {}

    def domain(self, bit, where):
        if bit not in self.clock_cache:
            root, problem = clock_root(self.netlist, bit, self.sources)
            self.clock_cache[bit] = (self.sources[root] if root else None, root, problem)
        domain, root, problem = self.clock_cache[bit]
        if domain is None:
            self.errors.append(f"{where}: clock has no domain, {problem}")
        return domain

    def element_name(self, cell_name, port):
        cell = self.netlist.cells[cell_name]
        if cell["type"] not in FF_TYPES:
            return cell_name
        labels = self.netlist.names.get(cell["connections"]["Q"][0], [])
        if not labels:
            return cell_name

        # Name a flop after the net that its cell was named from, since the
        # other names of its output are ports of the modules that it feeds.
        stem = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
        for label in sorted(labels):
            if re.sub(r"\[\d+\]$", "", label) == stem:
                return label
        return sorted(labels, key=lambda n: (n.count("."), len(n), n))[0]

    def element_labels(self, cell_name):
        cell = self.netlist.cells[cell_name]
        labels = [cell_name]
        if cell["type"] in FF_TYPES:
            labels += self.netlist.names.get(cell["connections"]["Q"][0], [])
        return labels

    # domains reaching a bit through combinational cells

    def sources_of(self, bit):
        if not isinstance(bit, int):
            return {}
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and not expanded:
                continue
            kind, name, port = self.netlist.driver.get(current, (None, None, None))
            if kind is None:
                self.memo[current] = {}
                continue
            if kind == "port":
                self.memo[current] = {"async": (f"input {name}",)}
                continue
            cell = self.netlist.cells[name]
            cell_type = cell["type"]
            if cell_type == "TRELLIS_IO" and port == "O":
                # a pad's input buffer carries the level at the ball
                self.memo[current] = {"async": (f"pad {name}",)}
                continue
            if cell_type in SEQUENTIAL:
                self.memo[current] = self.sequential_source(name, port)
                if cell_type != "TRELLIS_DPR16X4":
                    continue
            elif cell_type == "EHXPLLL":
                if port == "LOCK":
                    self.memo[current] = {"async": (f"{name}.LOCK",)}
                else:
                    self.memo[current] = {}
                    self.errors.append(f"{name}.{port}: PLL clock output used as data")
                continue
            elif cell_type not in COMBINATIONAL:
                self.memo[current] = {}
                self.errors.append(f"{name}: cell type {cell_type} has no model in the check")
                continue

            # combinational inputs, or the read address of distributed RAM
            fanin = []
            for input_port, bits in self.netlist.inputs(name):
                if cell_type == "TRELLIS_DPR16X4" and not input_port.startswith("RAD"):
                    continue
                if cell_type == "DELAYF" and input_port != "A":
                    continue
                fanin += [b for b in bits if isinstance(b, int)]
            if not expanded:
                if current not in self.memo:
                    self.memo[current] = {}
                stack.append((current, True))
                stack += [(b, False) for b in fanin if b not in self.memo]
            else:
                merged = dict(self.memo.get(current, {}))
                for b in fanin:
                    for domain, names in self.memo.get(b, {}).items():
                        merged[domain] = self.merge(merged.get(domain, ()), names)
                self.memo[current] = merged
        return self.memo.get(bit, {})

    def is_ram(self, name):
        return self.netlist.cells.get(name, {}).get("type") == "TRELLIS_DPR16X4"

    def merge(self, first, second):
        """Union of source names, keeping two registers and one RAM, enough to tell reconvergence."""
        registers = sorted({n for n in first + second if not self.is_ram(n)})[:2]
        rams = sorted({n for n in first + second if self.is_ram(n)})[:1]
        return tuple(registers + rams)

    def gather(self, bits):
        reached = {}
        for bit in bits:
            for origin, names in self.sources_of(bit).items():
                reached[origin] = self.merge(reached.get(origin, ()), names)
        return reached

    def sequential_source(self, name, port):
        cell = self.netlist.cells[name]
        cell_type = cell["type"]
        if cell_type in FF_TYPES:
            clock_pin = "CLK"
        elif cell_type == "TRELLIS_DPR16X4":
            clock_pin = "WCK"
        else:
            clock_pin = OUTPUT_CLOCK[cell_type](cell, port)
        domain = self.domain(self.netlist.pin(name, clock_pin), f"{name}.{clock_pin}")
        return {domain: (self.element_name(name, port),)} if domain else {}

    def allowance(self, labels, pair, sources):
        """Row whose receiving register pattern names the register, or whose
        source pattern names every register it takes from the other domain."""
        chosen = None
        for allowance in self.allowances:
            if pair not in allowance["pairs"]:
                continue
            matched = []
            for text, source, regex in allowance["patterns"]:
                if source:
                    if sources and all(regex.match(n) for n in sources):
                        matched.append(text)
                elif any(regex.match(label) for label in labels):
                    matched.append(text)
            if matched:
                allowance["matched"].update(matched)
                chosen = chosen or allowance
        return chosen

    # every sampled input of every sequential cell

    def run(self):
        crossings = []
        for name, cell in sorted(self.netlist.cells.items()):
            cell_type = cell["type"]
            if cell_type in SEQUENTIAL:
                crossings += self.check_cell(name, cell)
            elif cell_type not in COMBINATIONAL and cell_type not in IGNORED_INPUTS:
                self.errors.append(f"{name}: cell type {cell_type} has no model in the check")
        self.follow_reset_chains(crossings)
        self.check_clock_only()
        return crossings

    def check_clock_only(self):
        """A domain that a row names with 'clock only' clocks the named elements
        alone, and those take nothing but constants."""
        for allowance in self.allowances:
            if not allowance["clock_only"]:
                continue
            for element, domain in sorted(self.domain_of.items()):
                if domain not in allowance["origins"]:
                    continue
                labels = self.element_labels(element) if element in self.netlist.cells else [element]
                named = [text for text, regex in allowance["clock_only"]
                         if any(regex.match(label) for label in labels)]
                if not named:
                    self.errors.append(f"{element}: clocked by {domain}, which row {allowance['row']} "
                                       f"({allowance['signal']}) keeps for its clock-only elements")
                    continue
                allowance["matched"].update(named)
                if self.takes_data[element]:
                    self.errors.append(f"{element}: clock-only element of row {allowance['row']} "
                                       f"takes a signal, not a constant")

    def check_cell(self, name, cell):
        cell_type = cell["type"]
        parameters = cell.get("parameters", {})
        found = []
        groups = defaultdict(list)
        reset_bits = []

        if cell_type in FF_TYPES:
            clock_pin = "CLK"
            groups[clock_pin] += cell["connections"].get("DI", [])
            if parameters.get("CEMUX", "").strip() not in ("1", "0"):
                groups[clock_pin] += cell["connections"].get("CE", [])
            if parameters.get("LSRMODE", "LSR").strip() == "PRLD":
                groups[clock_pin] += cell["connections"].get("M", [])
            if parameters.get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC":
                reset_bits = cell["connections"].get("LSR", [])
            else:
                groups[clock_pin] += cell["connections"].get("LSR", [])
        else:
            for port, bits in self.netlist.inputs(name):
                group = port_group(cell, port)
                if group is not None:
                    groups[group] += bits

        labels = self.element_labels(name)
        element = self.element_name(name, None)

        for clock_pin, bits in groups.items():
            domain = self.domain(self.netlist.pin(name, clock_pin), f"{element} {clock_pin}")
            if domain is None:
                continue
            self.domain_of.setdefault(element, domain)
            self.takes_data[element] |= any(isinstance(b, int) for b in bits)
            for origin, names in self.gather(bits).items():
                if origin == domain:
                    continue
                crossing = self.judge("data", element, labels, origin, domain, names, name)
                registers = [n for n in names if not self.is_ram(n)]
                if len(registers) > 1 and crossing["row"] is not None:
                    crossing["row"] = None
                    crossing["note"] = (f"logic joins {registers[0]} and {registers[1]} "
                                        f"before the receiving register")
                found.append(crossing)

        # asynchronous reset, accepted only into a reset synchronizer chain
        if reset_bits:
            domain = self.domain(self.netlist.pin(name, "CLK"), f"{element} CLK")
            for origin, names in self.gather(reset_bits).items():
                if domain is not None and origin != domain:
                    crossing = self.judge("reset", element, labels, origin, domain, names, name)
                    if crossing["row"] is not None and not self.is_reset_chain(name):
                        crossing["row"] = None
                        crossing["note"] = "listed, but not a reset synchronizer stage"
                    found.append(crossing)

        # the array of a RAM written in one domain and read in another
        if cell_type in ("DP16KD", "PDPW16KD"):
            found += self.check_ram(name, cell, labels)

        # gearing cells hand data between the edge clock and its own divided clock
        if cell_type in ("IDDRX2F", "ODDRX2F"):
            found += self.check_gearing(name, labels)
        return found

    def follow_reset_chains(self, crossings):
        """Accept the later stages of an accepted reset synchronizer, whose
        output names synthesis does not always keep."""
        by_cell = {(c["cell"], c["from"]): c for c in crossings if c["kind"] == "reset"}
        changed = True
        while changed:
            changed = False
            for crossing in by_cell.values():
                if crossing["row"] is not None or crossing["note"]:
                    continue
                cell = self.netlist.cells[crossing["cell"]]
                data = cell["connections"]["DI"][0]
                kind, driver, _ = self.netlist.driver.get(data, (None, None, None))
                previous = by_cell.get((driver, crossing["from"]))
                if previous and previous["row"] is not None and self.is_reset_chain(crossing["cell"]):
                    crossing["row"] = previous["row"]
                    changed = True

    def is_reset_chain(self, name):
        cell = self.netlist.cells[name]
        data = cell["connections"]["DI"][0]
        if not isinstance(data, int):
            return True
        kind, driver, port = self.netlist.driver.get(data, (None, None, None))
        if kind != "cell" or self.netlist.cells[driver]["type"] not in FF_TYPES:
            return False
        previous = self.netlist.cells[driver]["connections"]
        return previous["LSR"] == cell["connections"]["LSR"] and \
            previous["CLK"] == cell["connections"]["CLK"]

    def check_ram(self, name, cell, labels):
        connections = cell["connections"]
        if cell["type"] == "DP16KD" and wide_block_ram(cell):
            writers, readers = ["CLKA"], ["CLKB"]
        elif cell["type"] == "DP16KD":
            writers = [c for c, enable in (("CLKA", "WEA"), ("CLKB", "WEB"))
                       if connections.get(enable, ["0"]) != ["0"]]
            readers = [c for c, output in (("CLKA", "DOA"), ("CLKB", "DOB"))
                       if any(p.startswith(output) and any(isinstance(b, int) for b in bits)
                              for p, bits in connections.items())]
        else:
            writers, readers = ["CLKW"], ["CLKR"]
        found = []
        for writer in writers:
            for reader in readers:
                origin = self.domain(connections[writer][0], f"{name} {writer}")
                domain = self.domain(connections[reader][0], f"{name} {reader}")
                if origin and domain and origin != domain:
                    found.append(self.judge("ram", name, labels, origin, domain,
                                            [f"{name} write port"], name))
        return found

    def check_gearing(self, name, labels):
        edge = self.netlist.pin(name, "ECLK")
        fabric = self.netlist.pin(name, "SCLK")
        edge_root, _ = clock_root(self.netlist, edge, self.sources)
        kind, divider, port = self.netlist.driver.get(fabric, (None, None, None))
        if kind != "cell" or self.netlist.cells[divider]["type"] != "CLKDIVF":
            self.errors.append(f"{name}: SCLK does not come from a CLKDIVF")
            return []
        divider_root, _ = clock_root(self.netlist, self.netlist.pin(divider, "CLKI"), self.sources)
        if edge_root is None or edge_root != divider_root:
            self.errors.append(f"{name}: ECLK and the CLKI of {divider} come from different clocks")
            return []
        edge_domain = self.domain(edge, f"{name} ECLK")
        fabric_domain = self.domain(fabric, f"{name} SCLK")
        if self.netlist.cells[name]["type"] == "IDDRX2F":
            origin, domain = edge_domain, fabric_domain
        else:
            origin, domain = fabric_domain, edge_domain
        return [self.judge("gearing", name, labels, origin, domain, [name], name)]

    def judge(self, kind, element, labels, origin, domain, names, cell=None):
        names = tuple(names)
        allowance = self.allowance(labels, (origin, domain), names)
        return {"kind": kind, "element": element, "from": origin, "to": domain, "cell": cell,
                "source": names[0], "row": allowance["row"] if allowance else None, "note": ""}


def main():
    parser = argparse.ArgumentParser(description="check every clock crossing of a synthesized "
                                     "netlist against the crossing table of the clock plan")
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("plan", help="clock plan with the domain and crossing tables")
    parser.add_argument("--top", help="top module, by default the one marked top")
    parser.add_argument("--verbose", action="store_true", help="list accepted crossings too")
    args = parser.parse_args()

    try:
        print(f"crossings: reading {args.plan}", flush=True)
        sources, domains, allowances = read_plan(args.plan)
        print(f"crossings: {len(domains)} domains, {len(allowances)} crossing rows", flush=True)
        print(f"crossings: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist, args.top)
        print(f"crossings: {len(netlist.cells)} cells", flush=True)
        checker = Checker(netlist, sources, allowances)
        crossings = checker.run()
    except CheckError as error:
        print(f"crossings: FAILED, {error}")
        return 2

    # registers per domain
    per_domain = defaultdict(int)
    for domain in checker.domain_of.values():
        per_domain[domain] += 1
    print("crossings: sequential elements per domain: " +
          ", ".join(f"{d} {per_domain[d]}" for d in domains if per_domain[d]))

    # crossings per pair of domains
    summary = defaultdict(lambda: [0, 0])
    for crossing in crossings:
        summary[(crossing["from"], crossing["to"], crossing["kind"])][crossing["row"] is None] += 1
    print(f"{'from':<14} {'to':<14} {'kind':<8} {'accepted':>8} {'unlisted':>8}")
    for (origin, domain, kind), (accepted, unlisted) in sorted(summary.items()):
        print(f"{origin:<14} {domain:<14} {kind:<8} {accepted:>8} {unlisted:>8}")

    if args.verbose:
        for crossing in sorted(crossings, key=lambda c: c["element"]):
            if crossing["row"] is not None:
                print(f"accepted row {crossing['row']}: {crossing['kind']} "
                      f"{crossing['from']} -> {crossing['to']}: {crossing['element']} "
                      f"from {crossing['source']}")

    # anything unlisted, rows that match nothing, and model errors
    unlisted = [c for c in crossings if c["row"] is None]
    for crossing in sorted(unlisted, key=lambda c: c["element"]):
        note = f" ({crossing['note']})" if crossing["note"] else ""
        print(f"UNLISTED {crossing['kind']} {crossing['from']} -> {crossing['to']}: "
              f"{crossing['element']} from {crossing['source']}{note}")
    stale = [(a, p) for a in allowances for p, _, _ in a["patterns"] if p not in a["matched"]]
    stale += [(a, p) for a in allowances for p, _ in a["clock_only"] if p not in a["matched"]]
    for allowance, pattern in stale:
        print(f"STALE row {allowance['row']} ({allowance['signal']}): no crossing matches {pattern}")
    errors = sorted(set(checker.errors))
    for error in errors[:50]:
        print(f"ERROR {error}")
    if len(errors) > 50:
        print(f"ERROR and {len(errors) - 50} more")

    accepted = len(crossings) - len(unlisted)
    print(f"crossings: {accepted} accepted, {len(unlisted)} unlisted, {len(stale)} stale patterns, "
          f"{len(errors)} errors")
    if unlisted or stale or errors:
        print("crossings: FAILED")
        return 1
    print("crossings: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
