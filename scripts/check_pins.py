#!/usr/bin/env python3
# Pin plan check
import argparse
import json
import re
import sys

DEFAULT_DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

IO_VOLTAGE = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2, "LVDS": 2.5, "SSTL25_I": 2.5,
    "SSTL25_II": 2.5, "SSTL18_I": 1.8, "SSTL18_II": 1.8, "SSTL15_I": 1.5,
}
DIFFERENTIAL = {"LVDS"}
LVDS_BANKS = {2, 3, 6, 7}

# Balls that the architecture fixes by function
REQUIRED_FUNCTION = {
    "ref_clk_25": "GPLL0T_IN",
    "link_rx_clk": "PCLKT6_1",
    "rgmii_rxc[1]": "PCLKT6_0",
    "flash_cs_n": "SN/CSN",
    "flash_mosi": "D0/MOSI",
    "flash_miso": "D1/MISO",
}
REQUIRED_BANK = {
    "ref_clk_25": 7, "link_rx_clk": 6, "link_rx_data": 6, "link_tx_clk": 3,
    "link_tx_data": 3, "mdc": 7, "mdio": 7, "phy_reset_n": 7, "reboot_n": 2,
    "flash_cs_n": 8, "flash_mosi": 8, "flash_miso": 8,
}
RGMII_BANK = {0: 7, 1: 6, 2: 2, 3: 3}


def load_database(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    for ball, location in database["packages"][PACKAGE].items():
        info = metadata.get((location["row"], location["col"], location["pio"]), {})
        balls[ball] = {
            "row": location["row"], "col": location["col"], "pio": location["pio"],
            "bank": info.get("bank", -1), "function": info.get("function", ""),
        }
    return balls


def parse_lpf(path):
    locate, iotype, frequency, bank_voltage = {}, {}, {}, {}
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        line = " ".join(words)
        match = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"$', line)
        if match:
            if match.group(1) in locate:
                raise ValueError(f"{match.group(1)} is located twice")
            locate[match.group(1)] = match.group(2)
            continue
        match = re.match(r'IOBUF PORT "([^"]+)" (.*)$', line)
        if match:
            attributes = dict(item.split("=", 1) for item in match.group(2).split())
            iotype[match.group(1)] = attributes.get("IO_TYPE", "")
            continue
        match = re.match(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ$', line, re.IGNORECASE)
        if match:
            frequency[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"BANK (\d+) VCCIO ([0-9.]+) V$", line)
        if match:
            bank_voltage[int(match.group(1))] = float(match.group(2))
            continue
    return locate, iotype, frequency, bank_voltage


def parse_top_ports(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = text[text.index("("):text.index(");")]
    ports = []
    for match in re.finditer(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    return ports


def base_name(port):
    return port.split("[")[0]


def index_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def rgmii_port_number(port):
    name, index = base_name(port), index_of(port)
    if name in ("rgmii_txd", "rgmii_rxd"):
        return index // 4
    if name.startswith("rgmii_"):
        return index
    return None


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the Trellis I/O database")
    parser.add_argument("lpf")
    parser.add_argument("--database", default=DEFAULT_DATABASE)
    parser.add_argument("--top", help="top-level SystemVerilog file whose every port must be placed")
    arguments = parser.parse_args()

    failures = []
    passes = 0

    def check(condition, message):
        nonlocal passes
        if condition:
            passes += 1
        else:
            failures.append(message)
            print(f"FAIL {message}")

    try:
        balls = load_database(arguments.database)
        locate, iotype, frequency, bank_voltage = parse_lpf(arguments.lpf)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read inputs: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"read {len(balls)} balls of {PACKAGE} and {len(locate)} located ports")

    # Check balls and I/O types
    print("checking balls and I/O types")
    for port, ball in sorted(locate.items()):
        check(ball in balls, f"{port}: ball {ball} is not in {PACKAGE}")
        check(iotype.get(port, "") in IO_VOLTAGE, f"{port}: missing or unknown IO_TYPE")
    for port in iotype:
        check(port in locate, f"{port}: IO_TYPE given but no LOCATE")

    # Check for balls used twice
    print("checking ball use")
    owner = {}
    for port, ball in sorted(locate.items()):
        if ball not in balls:
            continue
        used = [ball]
        if iotype.get(port) in DIFFERENTIAL:
            info = balls[ball]
            partner = {"A": "B", "C": "D"}.get(info["pio"])
            for other, other_info in balls.items():
                if (other_info["row"], other_info["col"], other_info["pio"]) == \
                        (info["row"], info["col"], partner):
                    used.append(other)
        for item in used:
            check(item not in owner, f"{port}: ball {item} already used by {owner.get(item)}")
            owner.setdefault(item, port)

    # Check bank voltages
    print("checking bank voltages")
    voltages = {}
    for port, ball in locate.items():
        if ball in balls and iotype.get(port) in IO_VOLTAGE:
            voltages.setdefault(balls[ball]["bank"], {})[port] = IO_VOLTAGE[iotype[port]]
    for bank, members in sorted(voltages.items()):
        levels = set(members.values())
        check(len(levels) == 1, f"bank {bank} mixes voltages {sorted(levels)}")
        if bank in bank_voltage:
            check(levels == {bank_voltage[bank]},
                  f"bank {bank} declared {bank_voltage[bank]} V but holds {sorted(levels)} V")
        else:
            check(False, f"bank {bank} has no BANK VCCIO line")

    # Check LVDS pairs
    print("checking LVDS pairs")
    for port, ball in sorted(locate.items()):
        if iotype.get(port) not in DIFFERENTIAL or ball not in balls:
            continue
        info = balls[ball]
        check(info["pio"] == "A", f"{port}: LVDS on PIO{info['pio']} ({ball}), needs the true side of an A/B pair")
        check(info["bank"] in LVDS_BANKS, f"{port}: LVDS in bank {info['bank']}, needs a left or right bank")

    # Check clock inputs
    print("checking clock inputs")
    for port in sorted(frequency):
        ball = locate.get(port)
        check(ball is not None, f"{port}: FREQUENCY given but no LOCATE")
        if ball in balls:
            function = balls[ball]["function"]
            capable = re.search(r"(^|_)PCLKT\d_\d$", function) or re.search(r"GPLL\dT_IN$", function)
            check(bool(capable), f"{port}: clock on {ball} ({function or 'no clock function'})")
    for port in locate:
        if base_name(port) in ("rgmii_rxc", "link_rx_clk", "ref_clk_25"):
            check(port in frequency, f"{port}: clock input without FREQUENCY")

    # Check the plan's fixed balls and banks
    print("checking plan banks and functions")
    for port, ball in sorted(locate.items()):
        if ball not in balls:
            continue
        info = balls[ball]
        if port in REQUIRED_FUNCTION:
            check(REQUIRED_FUNCTION[port] in info["function"],
                  f"{port}: ball {ball} is {info['function'] or 'plain I/O'}, needs {REQUIRED_FUNCTION[port]}")
        wanted = REQUIRED_BANK.get(base_name(port))
        if base_name(port).startswith("rgmii_"):
            wanted = RGMII_BANK.get(rgmii_port_number(port))
        if base_name(port).startswith("sram_"):
            check(info["bank"] in (0, 1), f"{port}: SRAM pin in bank {info['bank']}")
        elif wanted is not None:
            check(info["bank"] == wanted, f"{port}: in bank {info['bank']}, plan puts it in bank {wanted}")
        if base_name(port) == "rgmii_rxc":
            check(re.search(r"PCLKT\d_\d$", info["function"]) and
                  info["function"][5] == str(info["bank"]),
                  f"{port}: RXC on {ball} is not a PCLK pin of its own bank")

    # Check every top-level port is placed
    if arguments.top:
        print("checking top-level ports")
        try:
            ports = parse_top_ports(arguments.top)
        except (OSError, ValueError) as error:
            ports = []
            check(False, f"cannot read top level: {error}")
        check(len(ports) > 0, "no top-level ports found")
        for port in ports:
            check(port in locate, f"{port}: top-level port without LOCATE")
        for port in locate:
            check(port in ports, f"{port}: located but not a top-level port")

    print(f"{passes} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
