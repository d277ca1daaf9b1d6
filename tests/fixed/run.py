#!/usr/bin/env python3
# Fixed-interface check on copies of the tree
import os
import re
import shutil
import subprocess
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
build = os.path.join(os.environ.get("BUILD", os.path.join(root, "build")), "fixed")
commits = sys.argv[1:]
if not commits:
    sys.exit("fixed test: no release commit given")
INTERFACE = "doc/interface.rst"
PACKAGE = "rtl/common/tso_pkg.sv"
FLOORPLAN = "flow/floorplan.py"
LPF = "constraints/ouachita.lpf"
CLOCKS = "rtl/sys/clocks_resets.sv"
SRAM_CONTROLLER = "rtl/sram/sram_controller.sv"

OVERSIZE_ROW = """   * - ``0x40``
     - RX_OVERSIZE
     - RO
     - Frames dropped for exceeding 9,022 bytes with FCS
"""


def edit(tree, path, old, new, count=1):
    full = os.path.join(tree, path)
    text = open(full).read()
    if old not in text:
        raise RuntimeError(f"'{old.strip()[:60]}' not found in {path}")
    open(full, "w").write(text.replace(old, new, count))


def edit_pattern(tree, path, pattern, replacement):
    full = os.path.join(tree, path)
    text, found = re.subn(pattern, replacement, open(full).read(), count=1, flags=re.M)
    if not found:
        raise RuntimeError(f"/{pattern}/ not found in {path}")
    open(full, "w").write(text)


# Give the copy release 3.0's register where the tree does not have it yet
def jumbo_registers(tree):
    text = open(os.path.join(tree, INTERFACE)).read()
    if "RX_OVERSIZE" not in text:
        edit_pattern(tree, INTERFACE, r"^(   \* - ``0x3C``\n     - MAC_ADDRESS_HIGH\n(?:     .*\n)+?)(?=\n)",
                     r"\1" + OVERSIZE_ROW)
        port_map(tree, "``0x00`` to ``0x43`` used, ``0x44`` to ``0xFF`` reserved")
    package = open(os.path.join(tree, PACKAGE)).read()
    if "PR_RX_OVERSIZE" not in package:
        edit_pattern(tree, PACKAGE, r"^(\s*localparam logic \[7:0\] PR_MAC_HIGH\s*=\s*8'h3C;\n)",
                     r"\1  localparam logic [7:0] PR_RX_OVERSIZE    = 8'h40;\n")
    edit_pattern(tree, PACKAGE, r"VERSION_VALUE\s*=\s*32'h[0-9A-Fa-f_]+;", "VERSION_VALUE  = 32'h0003_0001;")


def port_map(tree, ranges):
    edit_pattern(tree, INTERFACE, r"(Port registers, )``0x00`` to .*", r"\g<1>" + ranges)


def region(tree, port, box):
    edit_pattern(tree, FLOORPLAN, rf"^(\s*{port}: )\([\d, ]+\)", rf"\g<1>{box}")


# name, edit of the copy, expected exit, text the output must hold
# Every copy first gets release 3.0's register, so that the cases hold before
# and after the interface document lists it.
CASES = [
    ("release 3.0 registers", lambda tree: None, 0,
     r"new register RX_OVERSIZE at port offset 0x40, in reserved range 0x40-0xFF"),
    ("RX_FRAMES moved to 0x44",
     lambda tree: edit(tree, INTERFACE, "   * - ``0x24``\n     - RX_FRAMES", "   * - ``0x44``\n     - RX_FRAMES"),
     1, r"RX_FRAMES \(Port registers\) at ``0x24`` moved to ``0x44``"),
    ("RX_FRAMES moved onto RX_OVERSIZE",
     lambda tree: edit(tree, INTERFACE, "   * - ``0x24``\n     - RX_FRAMES", "   * - ``0x40``\n     - RX_FRAMES"),
     1, r"Port registers of doc/interface.rst has 2 rows at ``0x40``"),
    ("RX_FRAMES moved in the RTL",
     lambda tree: edit_pattern(tree, PACKAGE, r"(localparam logic \[7:0\] PR_RX_FRAMES\s*=\s*)8'h24;", r"\g<1>8'h44;"),
     1, r"CHANGED RTL constant PR_RX_FRAMES: 0x24 became 0x44"),
    ("new register in the used global block",
     lambda tree: edit(tree, INTERFACE, "   * - ``0x020``\n     - MDIO_COMMAND",
                       "   * - ``0x01C``\n     - CARD_TEMPERATURE\n     - RO\n     - Bits 7:0 degrees\n"
                       "   * - ``0x020``\n     - MDIO_COMMAND"),
     1, r"new register CARD_TEMPERATURE at address 0x01C is not in a range that \w+ marks reserved "
        r"\(it lies in Global registers\)"),
    ("reserved range given up beyond the new register",
     lambda tree: port_map(tree, "``0x00`` to ``0x47`` used, ``0x48`` to ``0xFF`` reserved"),
     1, r"0x44-0x47 is now 'Port registers' without a new register"),
    ("reserved range left out of the map",
     lambda tree: port_map(tree, "``0x00`` to ``0x43`` used, ``0x48`` to ``0xFF`` reserved"),
     1, r"address map port offset 0x40-0xFF: part of the range is no longer in the map"),
    ("new RTL constant without a register",
     lambda tree: edit_pattern(tree, PACKAGE, r"^(\s*localparam logic \[7:0\] PR_MAC_HIGH\s*=\s*8'h3C;\n)",
                               r"\1  localparam logic [7:0] PR_SPARE = 8'h44;\n"),
     1, r"RTL constant PR_SPARE = 0x44 added without a new register"),
    ("register access changed",
     lambda tree: edit(tree, INTERFACE, "     - RX_DROPPED\n     - RO", "     - RX_DROPPED\n     - RW"),
     1, r"RX_DROPPED \(Port registers\) at ``0x28``: access RO became RW"),
    ("VERSION revision changed",
     lambda tree: edit_pattern(tree, PACKAGE, r"VERSION_VALUE\s*=\s*32'h[0-9A-Fa-f_]+;", "VERSION_VALUE = 32'h0003_0002;"),
     1, r"VERSION_VALUE revision 0x0001 became 0x0002"),
    ("VERSION image lowered",
     lambda tree: edit_pattern(tree, PACKAGE, r"VERSION_VALUE\s*=\s*32'h[0-9A-Fa-f_]+;", "VERSION_VALUE = 32'h0000_0001;"),
     1, r"VERSION_VALUE image \d became 0, lower than the release's"),
    ("pin moved",
     lambda tree: edit(tree, LPF, 'LOCATE COMP "rgmii_rxc[0]" SITE "K4";', 'LOCATE COMP "rgmii_rxc[0]" SITE "K5";'),
     1, r"constraint pin rgmii_rxc\[0\]: K4 became K5"),
    ("floorplan region narrowed, still beside its pins",
     lambda tree: region(tree, 0, "(1, 1, 60, 47)"), 0,
     r"floorplan port 0: columns 1-62, rows 1-47 \(54 EBR sites\) became columns 1-60, rows 1-47 \(52 EBR sites\)"),
    ("floorplan region away from its pins",
     lambda tree: region(tree, 0, "(30, 1, 62, 47)"), 1, r"floorplan port 0: columns 30-62, rows 1-47 is not beside"),
    ("floorplan region too small",
     lambda tree: region(tree, 3, "(64, 48, 125, 75)"), 1,
     r"floorplan port 3: \d+ block RAMs stated, 25 EBR sites in its region"),
    ("floorplan regions overlap",
     lambda tree: region(tree, 1, "(1, 40, 62, 94)"), 1, r"floorplan regions of ports 0 and 1 overlap"),
    ("floorplan code that no longer stops",
     lambda tree: edit_pattern(tree, FLOORPLAN, r"^    raise RuntimeError.*$", "    print(problems)"), 1,
     r"floorplan code no longer constrains block RAMs to regions or stops"),
    ("read-capture change named and allowed", lambda tree: None, 0,
     r"read-capture change: SRAM_CAPTURE_STEPS 1 became 2 and the SRAM clock cell moved from clk_sram to "
     r"clk_sram_capture with its halves 1 and 0, allowed"),
    ("SRAM clock phase beyond the allowed change",
     lambda tree: edit_pattern(tree, CLOCKS, r"SRAM_CAPTURE_STEPS = 2", "SRAM_CAPTURE_STEPS = 3"),
     1, r"CHANGED clock PLL clocks_resets.sv SRAM_CAPTURE_STEPS: 1 became 3"),
    ("SRAM clock cell back on clk_sram with the new phase kept",
     lambda tree: edit_pattern(tree, SRAM_CONTROLLER, r"\.SCLK\(clk_sram_capture\)", ".SCLK(clk_sram)"),
     1, r"CHANGED clock PLL clocks_resets.sv SRAM_CAPTURE_STEPS: 1 became 2"),
    ("SRAM clock inverted again on clk_sram_capture",
     lambda tree: edit_pattern(tree, SRAM_CONTROLLER, r"clock_forward \(\.D0\(1'b1\), \.D1\(1'b0\)",
                               "clock_forward (.D0(1'b0), .D1(1'b1)"),
     1, r"CHANGED clock SRAM clock cell sram_controller.sv SCLK: clk_sram became clk_sram_capture"),
    ("another PLL A phase changed beside the allowed change",
     lambda tree: edit_pattern(tree, CLOCKS, r"\.CLKOS2_CPHASE\(4\)", ".CLKOS2_CPHASE(5)"),
     1, r"CHANGED clock PLL clocks_resets.sv:pll_a CLKOS2_CPHASE: 4 became 5"),
    ("SRAM capture steps overridden at the top level",
     lambda tree: edit(tree, "rtl/top/ouachita_top.sv", ".SHORT_TIMERS(SHORT_TIMERS)) clocks (",
                       ".SHORT_TIMERS(SHORT_TIMERS), .SRAM_CAPTURE_STEPS(3)) clocks ("),
     1, r"CHANGED clock top clocks_resets parameter SRAM_CAPTURE_STEPS: 3 added"),
    ("SRAM clock cell fed from clk_sram at the top level",
     lambda tree: edit(tree, "rtl/top/ouachita_top.sv", ".clk_sram, .rst_sram, .clk_sram_capture,",
                       ".clk_sram, .rst_sram, .clk_sram_capture(clk_sram),"),
     1, r"CHANGED clock top sram_controller clk_sram_capture: clk_sram_capture became clk_sram"),
    ("control word bit 11 taken from the reserved bits", lambda tree: None, 0,
     r"control word bit 11 taken from the reserved bits of \w+: UDP flow"),
    ("control word bit 12 taken as well",
     lambda tree: edit(tree, INTERFACE, "   * - 15:12\n     - Reserved", "   * - 15:12\n     - Priority class"),
     1, r"CHANGED control word bit 12: reserved in the release, now 'Priority class'"),
    ("control word field of the release changed",
     lambda tree: edit(tree, INTERFACE, "     - VLAN tag present", "     - VLAN tags present"),
     1, r"CHANGED control word bit 9: 'VLAN tag present' became 'VLAN tags present'"),
    ("address map row unparsed",
     lambda tree: edit(tree, INTERFACE, "   * - ``0x200000`` to ``0x2FFFFF``", "   * - above ``0x200000``"),
     1, r"unparsed address map range 'above ``0x200000``'"),
]

passed = failed = 0
for number, (name, change, expected, pattern) in enumerate(CASES, 1):
    tree = os.path.join(build, f"case{number}")
    shutil.rmtree(tree, ignore_errors=True)
    for folder in ("constraints", "doc", "flow", "rtl"):
        shutil.copytree(os.path.join(root, folder), os.path.join(tree, folder))
    try:
        jumbo_registers(tree)
        change(tree)
    except RuntimeError as error:
        print(f"fixed test {number}: {name}: FAILED, the copy could not be made: {error}")
        failed += 1
        continue
    command = [sys.executable, os.path.join(root, "scripts/check_fixed_interface.py"), "--tree", tree]
    for commit in commits:
        command += ["--commit", commit]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(build, f"case{number}.log"), "w") as handle:
        handle.write(output)
    found = re.search(pattern, output)
    if result.returncode == expected and found:
        print(f"fixed test {number}: {name}: passed (exit {result.returncode}, '{found.group(0)}')")
        passed += 1
    else:
        print(f"fixed test {number}: {name}: FAILED, exit {result.returncode} (expected {expected}), "
              f"{'text found' if found else 'no line matching ' + repr(pattern)}; last lines:")
        for line in output.strip().splitlines()[-6:]:
            print(f"    {line}")
        failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
